// ============================================================================
// dcw_sram_tag.sv : 32x46 single-port SRAM wrapper
// ============================================================================
module dcw_sram_tag (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  fakeram_32x46 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
