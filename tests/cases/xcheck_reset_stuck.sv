// ============================================================================
// xcheck_reset_stuck.sv : reset synchronizer that never asserts its output
// ============================================================================
// Taken in place of rtl/dcw_reset_sync.sv, it leaves every register that the
// synchronized resets clear at its unknown start value, which the four-state
// check must report.
module dcw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  assign rst_out_n = 1'b1;

endmodule
