// ============================================================================
// dcw_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module dcw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated, not inferred, so that simulation sees its
  // latch open on the low phase exactly as the layout does.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
