// ============================================================================
// dcw_top_l2_arb.sv : credit-based L2 request arbiter
// ============================================================================
module dcw_top_l2_arb
  import dcw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // bank miss requests
  input  logic [BANKS-1:0]                  miss_valid,
  input  logic [BANKS-1:0][MISS_W-1:0]      miss_addr,
  input  logic [BANKS-1:0][1:0]             miss_entry,
  output logic [BANKS-1:0]                  miss_grant,

  // L2 request port
  output logic                              l2_req_valid,
  output logic [3:0]                        l2_req_id,
  output logic [LINE_W-1:0]                 l2_req_addr,
  input  logic                              l2_req_credit,

  // one pulse per fill taken in
  input  logic                              fill_taken,

  output logic                              busy
);

  localparam int CREDIT_W  = $clog2(L2_CREDITS + 1);
  localparam int PENDING_W = $clog2(16 + 1);  // one per request id

  logic [CREDIT_W-1:0]  credits;
  logic [PENDING_W-1:0] pending;
  logic [BANKS-1:0]     eligible;
  logic [BANKS-1:0]     pick;
  logic                 send;
  logic                 credit_left;
  logic [3:0]           next_id;
  logic [LINE_W-1:0]    next_addr;

  // ------------------------------------------------------------ bank choice
  // The grant for the next cycle is chosen now and held in a flop, so that
  // miss_grant and the request multiplexer select leave flops. A bank keeps
  // its request until granted, so a request seen now is still there then.
  // The bank granted now is left out, because its next request is not known
  // yet. Credits coming back in this cycle are counted from the next one.
  assign send        = |miss_grant;
  assign eligible    = miss_valid & ~miss_grant;
  assign credit_left = send ? (credits > CREDIT_W'(1)) : (credits != '0);

  dcw_top_rr_pick u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (credit_left),
    .pick    (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_grant <= '0;
    end else begin
      miss_grant <= pick & {BANKS{credit_left}};
    end
  end

  always_comb begin
    next_id   = '0;
    next_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      next_id   = next_id   | ({4{miss_grant[b]}} & {BANK_W'(b), miss_entry[b]});
      next_addr = next_addr | ({LINE_W{miss_grant[b]}} & {miss_addr[b], BANK_W'(b)});
    end
  end

  // ------------------------------------------------------------ request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_req_id   <= next_id;
      l2_req_addr <= next_addr;
    end
  end

  // ------------------------------------------------------------ credits
  // A credit is spent in the cycle of the grant, a cycle before the request
  // leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(L2_CREDITS);
    end else if (send != l2_req_credit) begin
      credits <= send ? credits - 1'b1 : credits + 1'b1;
    end
  end

  // ------------------------------------------------------------ fills outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (send != fill_taken) begin
      pending <= send ? pending + 1'b1 : pending - 1'b1;
    end
  end

  // Fills and credits have no ready and can come in any cycle while requests
  // are out, so the clock stays on until every credit is back.
  assign busy = (|miss_valid) | send | l2_req_valid | (credits != CREDIT_W'(L2_CREDITS)) | (pending != '0);

endmodule
