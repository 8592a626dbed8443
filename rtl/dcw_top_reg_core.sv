// ============================================================================
// dcw_top_reg_core.sv : register port, core clock side
// ============================================================================
module dcw_top_reg_core
  import dcw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  // from the bus side, request synchronized, the rest held
  input  logic                  request,
  input  logic                  bus_we,
  input  logic [REG_ADDR_W-1:0] bus_addr,
  input  logic [31:0]           bus_wdata,

  // to the bus side, to be synchronized or held
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // walker configuration port
  output logic                  wake,
  output logic                  cfg_req,
  output logic                  cfg_we,
  output logic [REG_ADDR_W-1:0] cfg_addr,
  output logic [31:0]           cfg_wdata,
  input  logic                  cfg_ack,
  input  logic [31:0]           cfg_rdata,

  output logic                  busy
);

  logic active;
  logic abandoned;
  logic finished;
  logic start;

  // ------------------------------------------------------------ start
  // The walker wakes in the cycle before cfg_req.
  assign start = request & ~active & ~finished;
  assign wake  = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_we    <= bus_we;
      cfg_addr  <= bus_addr;
      cfg_wdata <= bus_wdata;
    end
  end

  // ------------------------------------------------------------ access in progress
  // A request that falls before cfg_ack has been abandoned, most often by a
  // reset of the bus side. The access still runs to its end in the walker,
  // but it gets no acknowledge, so that the next request cannot take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      abandoned <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      abandoned <= 1'b0;
    end else if (active) begin
      if (cfg_ack) begin
        active <= 1'b0;
      end
      if (!request) begin
        abandoned <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ finished access
  // A core reset leaves this flag as it is. An access that has finished here
  // is then acknowledged once and never started again, while one that the
  // reset cut short finds no flag and starts again.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      finished <= 1'b0;
    end else if (active && cfg_ack) begin
      finished <= request & ~abandoned;
    end else if (!request) begin
      finished <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active && cfg_ack) begin
      read_data <= cfg_rdata;
    end
  end

  // ------------------------------------------------------------ acknowledge
  // The acknowledge is held back while the core is in reset, so that no
  // access completes at the port then. It comes from a flop of its own,
  // since it crosses to clk_reg.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= finished & rst_n;
    end
  end

  assign busy = request | active | finished | acknowledge | cfg_req;

endmodule
