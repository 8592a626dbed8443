// ============================================================================
// dcw_top_reg_bus.sv : register port, bus clock side
// ============================================================================
module dcw_top_reg_bus
  import dcw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // four-phase register port
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // to the core side, request to be synchronized, the rest held
  output logic                  request,
  output logic                  bus_we,
  output logic [REG_ADDR_W-1:0] bus_addr,
  output logic [31:0]           bus_wdata,

  // from the core side, acknowledge synchronized, read data held
  input  logic                  acknowledge,
  input  logic [31:0]           read_data
);

  logic start;
  logic done;

  // ------------------------------------------------------------ request
  // A new access waits until the acknowledge of the last one has fallen, so
  // that it never takes that acknowledge as its own.
  assign start = reg_req & ~request & ~acknowledge;
  assign done  = reg_req & request & acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (!reg_req) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bus_we    <= reg_we;
      bus_addr  <= reg_addr;
      bus_wdata <= reg_wdata;
    end
  end

  // ------------------------------------------------------------ acknowledge and read data
  // Once raised, reg_ack stays until reg_req falls, also where a core reset
  // holds back the acknowledge of the core side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= reg_req;
    end else begin
      reg_ack <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (done && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

endmodule
