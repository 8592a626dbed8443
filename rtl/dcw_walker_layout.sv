// ============================================================================
// dcw_walker_layout.sv : binding-layout SRAMs and their port
// ============================================================================
module dcw_walker_layout
  import dcw_pkg::*;
(
  input  logic                clk,
  input  logic                advance,

  // request register (read for the next select stage)
  input  logic                request_valid,
  input  logic                request_bind,
  input  logic [2:0]          request_set,
  input  logic [3:0]          request_binding,

  // select stage (read again while it stalls)
  input  logic                select_valid,
  input  logic                select_bind,
  input  logic [2:0]          select_set,
  input  logic [3:0]          select_binding,

  // register access
  input  logic                access_request,
  input  logic                access_bind,
  input  logic [6:0]          access_address,
  input  logic                access_write,
  input  logic [LAYOUT_W-1:0] access_wdata,
  output logic                access_slot,

  // read data, valid in the cycle after the read
  output logic [LAYOUT_W-1:0] word_bind0,
  output logic [LAYOUT_W-1:0] word_bind1
);

  logic [6:0] address;
  logic [1:0] enable;
  logic       write;

  // ------------------------------------------------------------ port select
  // A register access takes a cycle in which the select stage needs no read:
  // the pipeline moves (the request register then waits one cycle) or the
  // select stage is empty.
  assign access_slot = access_request & (advance | !select_valid);

  always_comb begin
    if (access_slot) begin
      address   = access_address;
      enable[0] = !access_bind;
      enable[1] = access_bind;
      write     = access_write;
    end else if (advance) begin
      address   = {request_set, request_binding};
      enable[0] = request_valid & !request_bind;
      enable[1] = request_valid & request_bind;
      write     = 1'b0;
    end else begin
      address   = {select_set, select_binding};
      enable[0] = select_valid & !select_bind;
      enable[1] = select_valid & select_bind;
      write     = 1'b0;
    end
  end

  // ------------------------------------------------------------ SRAMs
  dcw_sram_layout u_layout_bind0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write),
    .addr   (address),
    .wdata  (access_wdata),
    .rdata  (word_bind0)
  );

  dcw_sram_layout u_layout_bind1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write),
    .addr   (address),
    .wdata  (access_wdata),
    .rdata  (word_bind1)
  );

endmodule
