// ============================================================================
// dcw_reset_sync.sv : reset synchronizer wrapper
// ============================================================================
module dcw_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assertion reaches the output two edges later; the clock here is never
  // gated, so the reset does not wait for any clock gate to open.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_out_n = sync_stage2;

endmodule
