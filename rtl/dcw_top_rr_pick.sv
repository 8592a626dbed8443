// ============================================================================
// dcw_top_rr_pick.sv : four-way round-robin picker
// ============================================================================
module dcw_top_rr_pick (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] pick
);

  logic [1:0] last;
  logic [1:0] rank [4];

  // ------------------------------------------------------------ pick
  // The requester just after the last winner has rank 0.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rank[j] = 2'(j) - last - 2'd1;
    end

    for (int b = 0; b < 4; b++) begin
      pick[b] = request[b];
      for (int j = 0; j < 4; j++) begin
        if (rank[j] < rank[b]) begin
          pick[b] = pick[b] & ~request[j];
        end
      end
    end
  end

  // ------------------------------------------------------------ last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (advance && |pick) begin
      last <= {pick[3] | pick[2], pick[3] | pick[1]};
    end
  end

endmodule
