// ============================================================================
// dcw_walker_lane_address.sv : descriptor address of one lane
// ============================================================================
module dcw_walker_lane_address
  import dcw_pkg::*;
(
  input  logic               clk,
  input  logic               load,
  input  logic [INDEX_W-1:0] index,
  input  logic [10:0]        stride,
  input  logic [DADDR_W-1:0] base,
  output logic [DADDR_W-1:0] address
);

  localparam int HALF_W    = INDEX_W / 2;
  localparam int PRODUCT_W = HALF_W + 11;

  logic [PRODUCT_W-1:0] low_product;
  logic [PRODUCT_W-1:0] high_product;
  logic [PRODUCT_W-1:0] low_product_q;
  logic [PRODUCT_W-1:0] high_product_q;

  // ------------------------------------------------------------ check stage
  // The index is multiplied a byte at a time, which keeps each product
  // inside the check stage and leaves a three-input add for the sum stage.
  assign low_product  = PRODUCT_W'(index[HALF_W-1:0]) * PRODUCT_W'(stride);
  assign high_product = PRODUCT_W'(index[INDEX_W-1:HALF_W]) * PRODUCT_W'(stride);

  always_ff @(posedge clk) begin
    if (load) begin
      low_product_q  <= low_product;
      high_product_q <= high_product;
    end
  end

  // ------------------------------------------------------------ sum stage
  assign address = base + DADDR_W'(low_product_q) + (DADDR_W'(high_product_q) << HALF_W);

endmodule
