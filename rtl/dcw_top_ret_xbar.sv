// ============================================================================
// dcw_top_ret_xbar.sv : return crossbar and descriptor return registers
// ============================================================================
module dcw_top_ret_xbar
  import dcw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // bank return registers
  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS-1:0]              ret_answer,
  input  logic [BANKS-1:0][1:0]         ret_lane,
  input  logic [BANKS-1:0][ID_W-1:0]    ret_id,
  input  logic [BANKS-1:0][DESC_W-1:0]  ret_data,
  output logic [BANKS-1:0]              ret_grant,

  // grants of the request crossbar, five cycles ahead of their returns
  input  logic [LANES-1:0]              lane_grant,

  // error lanes
  input  logic [LANES-1:0]              error_valid,
  input  logic [LANES*2-1:0]            error_status,
  input  logic [ID_W-1:0]               error_id,

  // descriptor return
  output logic [LANES-1:0]              desc_ret_valid,
  output logic [LANES*ID_W-1:0]         desc_ret_id,
  output logic [LANES*2-1:0]            desc_ret_status,
  output logic [LANES*DESC_W-1:0]       desc_ret_data,

  output logic                          busy
);

  // A hit or an error lane reaches the return registers exactly five cycles
  // after the request crossbar granted its lane.
  localparam int SCHEDULE = 5;

  logic [SCHEDULE-1:0][LANES-1:0]         scheduled;
  logic [LANES-1:0]                       lane_busy;
  logic [LANES-1:0][1:0]                  last;
  logic [LANES-1:0][BANKS-1:0][1:0]       rank;
  logic [BANKS-1:0][BANKS-1:0]            ahead;
  logic [BANKS-1:0]                       blocked;
  logic [LANES-1:0][BANKS-1:0]            source;
  logic [LANES-1:0]                       next_valid;
  logic [LANES-1:0][ID_W-1:0]             next_id;
  logic [LANES-1:0][1:0]                  next_status;
  logic [LANES-1:0][DESC_W-1:0]           next_data;

  // ------------------------------------------------------------ return schedule
  // The lanes that carry a hit or an error lane are known from flops, so an
  // answer does not wait for the hit decode of the other banks. A lane whose
  // lookup missed stays closed to answers for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled <= '0;
    end else begin
      scheduled[0] <= lane_grant;
      for (int s = 1; s < SCHEDULE; s++) begin
        scheduled[s] <= scheduled[s-1];
      end
    end
  end

  assign lane_busy = scheduled[SCHEDULE-1];

  // ------------------------------------------------------------ answer order
  // Each lane keeps its own round-robin order of the banks. The order comes
  // from flops, and each bank looks up the order of its own lane.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        rank[l][b] = 2'(b) - last[l] - 2'd1;
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        ahead[b][j] = rank[ret_lane[b]][j] < rank[ret_lane[b]][b];
      end
    end
  end

  // ------------------------------------------------------------ answer grants
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] = lane_busy[ret_lane[b]];
      for (int j = 0; j < BANKS; j++) begin
        if (j != b) begin
          blocked[b] = blocked[b]
                     | (ret_valid[j] & ret_answer[j] & (ret_lane[j] == ret_lane[b]) & ahead[b][j]);
        end
      end
      ret_grant[b] = ret_valid[b] & ret_answer[b] & ~blocked[b];
    end

    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        source[l][b] = ret_valid[b] & (ret_lane[b] == 2'(l)) & (~ret_answer[b] | ~blocked[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (ret_grant[b]) begin
          last[ret_lane[b]] <= 2'(b);
        end
      end
    end
  end

  // ------------------------------------------------------------ AND-OR multiplexers
  // A lane with any answer is loaded unless it is scheduled, since one answer
  // then always wins. No bank is selected for an error lane, so its data
  // comes out as zero.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_valid[l]  = error_valid[l];
      next_status[l] = {2{error_valid[l]}} & error_status[2*l +: 2];
      next_id[l]     = {ID_W{error_valid[l]}} & error_id;
      next_data[l]   = '0;
      for (int b = 0; b < BANKS; b++) begin
        next_valid[l] = next_valid[l]
                      | (ret_valid[b] & (ret_lane[b] == 2'(l)) & (~ret_answer[b] | ~lane_busy[l]));
        next_id[l]    = next_id[l] | ({ID_W{source[l][b]}} & ret_id[b]);
        next_data[l]  = next_data[l] | ({DESC_W{source[l][b]}} & ret_data[b]);
      end
    end
  end

  // ------------------------------------------------------------ return registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ret_valid <= '0;
    end else begin
      desc_ret_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (next_valid[l]) begin
        desc_ret_id[ID_W*l +: ID_W]       <= next_id[l];
        desc_ret_status[2*l +: 2]         <= next_status[l];
        desc_ret_data[DESC_W*l +: DESC_W] <= next_data[l];
      end
    end
  end

  assign busy = (|ret_valid) | (|error_valid) | (|desc_ret_valid) | (|scheduled);

endmodule
