// ============================================================================
// dcw_top_fill.sv : L2 fill register and bank distribution
// ============================================================================
module dcw_top_fill
  import dcw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // L2 fill port
  input  logic                 l2_fill_valid,
  input  logic [3:0]           l2_fill_id,
  input  logic [LINE_BITS-1:0] l2_fill_data,

  // to the banks
  output logic [BANKS-1:0]     fill_valid,
  output logic [1:0]           fill_entry,
  output logic [LINE_BITS-1:0] fill_data,

  output logic                 taken
);

  // ------------------------------------------------------------ bank decode
  // The valid is decoded before the register, so each bank gets its own flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= l2_fill_valid & (l2_fill_id[3:2] == BANK_W'(b));
      end
    end
  end

  // ------------------------------------------------------------ entry and line
  always_ff @(posedge clk) begin
    if (l2_fill_valid) begin
      fill_entry <= l2_fill_id[1:0];
      fill_data  <= l2_fill_data;
    end
  end

  assign taken = |fill_valid;

endmodule
