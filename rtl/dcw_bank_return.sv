// ============================================================================
// dcw_bank_return.sv : descriptor register, answer register and ret port
// ============================================================================
module dcw_bank_return
  import dcw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // S9 descriptor read
  input  logic              s9_valid,
  input  logic              s9_replay,
  input  logic [1:0]        s9_lane,
  input  logic [ID_W-1:0]   s9_id,
  input  logic [DESC_W-1:0] s9_data,

  // fill-buffer answers
  input  logic              answer_available,
  input  logic [1:0]        answer_lane,
  input  logic [ID_W-1:0]   answer_id,
  input  logic [DESC_W-1:0] answer_data,
  input  logic              answer_blocked,
  output logic              answer_take,
  output logic              answer_held,

  // return crossbar
  output logic              ret_valid,
  output logic              ret_answer,
  output logic [1:0]        ret_lane,
  output logic [ID_W-1:0]   ret_id,
  output logic [DESC_W-1:0] ret_data,
  input  logic              ret_grant,
  output logic              ret_late
);

  logic              answer_gone;
  logic              answer_stays;
  logic              replay_hit;
  logic              answer_new;
  logic [1:0]        held_lane;
  logic [ID_W-1:0]   held_id;
  logic [DESC_W-1:0] held_data;
  logic [3:0]        wait_count;

  assign answer_gone  = ret_valid && ret_answer && ret_grant;
  assign answer_stays = answer_held && !answer_gone;
  assign answer_take  = answer_available && !answer_blocked && !answer_stays;
  assign replay_hit   = s9_valid && s9_replay;
  assign answer_new   = replay_hit || answer_take;

  // ------------------------------------------------------------ answer register
  // A replayed lookup that hits lands here, never in the descriptor register.
  // The replay is issued only into an empty answer register and blocks the
  // fill buffer until it has passed S9, so this load never meets a held answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_held <= 1'b0;
    end else if (answer_new) begin
      answer_held <= 1'b1;
    end else if (answer_gone) begin
      answer_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_hit) begin
      held_lane <= s9_lane;
      held_id   <= s9_id;
      held_data <= s9_data;
    end else if (answer_take) begin
      held_lane <= answer_lane;
      held_id   <= answer_id;
      held_data <= answer_data;
    end
  end

  // ------------------------------------------------------------ late answer pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      ret_late   <= 1'b0;
    end else begin
      ret_late <= answer_stays && (wait_count == 4'd15);
      if (answer_new) begin
        wait_count <= '0;
      end else if (answer_held) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------ descriptor register
  // Hits are never blocked. The answer in the answer register is shown in
  // every cycle without a hit until a cycle that shows it is granted. A new
  // answer is shown in the cycle it enters the answer register, so answers
  // can leave one per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid  <= 1'b0;
      ret_answer <= 1'b0;
      ret_lane   <= '0;
    end else begin
      ret_valid <= s9_valid || answer_stays || answer_take;
      if (s9_valid) begin
        ret_answer <= s9_replay;
        ret_lane   <= s9_lane;
      end else if (answer_stays) begin
        ret_answer <= 1'b1;
        ret_lane   <= held_lane;
      end else if (answer_take) begin
        ret_answer <= 1'b1;
        ret_lane   <= answer_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid) begin
      ret_id   <= s9_id;
      ret_data <= s9_data;
    end else if (answer_stays) begin
      ret_id   <= held_id;
      ret_data <= held_data;
    end else if (answer_take) begin
      ret_id   <= answer_id;
      ret_data <= answer_data;
    end
  end

endmodule
