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
  (* keep *)
  output logic              take_granted,
  (* keep *)
  output logic              take_refused,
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

  typedef struct packed {
    logic       held;
    logic [3:0] wait_count;
    logic       late;
    logic       valid;
    logic       answer;
    logic [1:0] lane;
  } control_t;

  logic              answer_shown;
  logic              answer_ready;
  logic              replay_hit;
  logic              answer_stays;
  logic              answer_take;
  (* keep *) logic   stays_granted;
  (* keep *) control_t control_next [2];
  logic [1:0]        held_lane;
  logic [ID_W-1:0]   held_id;
  logic [DESC_W-1:0] held_data;
  logic [3:0]        wait_count;

  assign answer_shown = ret_valid && ret_answer;
  assign answer_ready = answer_available && !answer_blocked;
  assign replay_hit   = s9_valid && s9_replay;

  // ------------------------------------------------------------ grant outcomes
  // ret_grant comes late from the return crossbar. Everything that it steers
  // is formed from flops for both outcomes and kept apart in synthesis, so
  // that the grant stays the last select in front of the registers.
  assign stays_granted = answer_held && !answer_shown;
  assign take_granted  = answer_ready && !stays_granted;
  assign take_refused  = answer_ready && !answer_held;

  assign answer_stays = ret_grant ? stays_granted : answer_held;
  assign answer_take  = ret_grant ? take_granted : take_refused;

  // ------------------------------------------------------------ control registers
  // Hits are never blocked. The answer in the answer register is shown in
  // every cycle without a hit until a cycle that shows it is granted. A new
  // answer is shown in the cycle it enters the answer register, so answers
  // can leave one per cycle. ret_late pulses every 16 cycles that one answer
  // stays.
  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      logic stays;
      logic take;

      stays = (granted == 1) ? stays_granted : answer_held;
      take  = (granted == 1) ? take_granted : take_refused;

      control_next[granted].held       = replay_hit || take || stays;
      control_next[granted].wait_count = (replay_hit || take) ? 4'd0 : wait_count + {3'd0, answer_held};
      control_next[granted].late       = stays && (wait_count == 4'd15);
      control_next[granted].valid      = s9_valid || stays || take;

      if (s9_valid) begin
        control_next[granted].answer = s9_replay;
        control_next[granted].lane   = s9_lane;
      end else if (stays) begin
        control_next[granted].answer = 1'b1;
        control_next[granted].lane   = held_lane;
      end else if (take) begin
        control_next[granted].answer = 1'b1;
        control_next[granted].lane   = answer_lane;
      end else begin
        control_next[granted].answer = ret_answer;
        control_next[granted].lane   = ret_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {answer_held, wait_count, ret_late, ret_valid, ret_answer, ret_lane} <= '0;
    end else begin
      {answer_held, wait_count, ret_late, ret_valid, ret_answer, ret_lane} <= ret_grant ? control_next[1] : control_next[0];
    end
  end

  // ------------------------------------------------------------ answer register
  // A replayed lookup that hits lands here, never in the descriptor register.
  // The replay is issued only into an empty answer register and blocks the
  // fill buffer until it has passed S9, so this load never meets a held answer.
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

  // ------------------------------------------------------------ descriptor register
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
