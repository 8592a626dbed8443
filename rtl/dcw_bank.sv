// ============================================================================
// dcw_bank.sv : one descriptor cache bank partition
// ============================================================================
module dcw_bank
  import dcw_pkg::*;
#(
  parameter int FB_ENTRIES = 4
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wake,

  // lookups from the request crossbar
  input  logic                  lookup_valid,
  input  logic [LOOKUP_W-1:0]   lookup_addr,
  input  logic [1:0]            lookup_lane,
  input  logic [ID_W-1:0]       lookup_id,
  input  logic [OWNER_W-1:0]    lookup_owner,
  input  logic [GEN_W-1:0]      lookup_gen,
  output logic                  lookup_ready,
  output logic                  lookup_busy,

  // fills from the L2 distribution
  input  logic                  fill_valid,
  input  logic [1:0]            fill_entry,
  input  logic [LINE_BITS-1:0]  fill_data,

  // misses to the L2 arbiter
  output logic                  miss_valid,
  output logic [MISS_W-1:0]     miss_addr,
  output logic [1:0]            miss_entry,
  input  logic                  miss_grant,

  // returns to the return crossbar
  output logic                  ret_valid,
  output logic                  ret_answer,
  output logic [1:0]            ret_lane,
  output logic [ID_W-1:0]       ret_id,
  output logic [DESC_W-1:0]     ret_data,
  input  logic                  ret_grant,
  output logic                  ret_late,

  // flash clear
  input  logic                  flush,

  // scan
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int WORD_W = LOOKUP_W + OWNER_W + GEN_W + 2 + ID_W;

  // ------------------------------------------------------------ clock entry
  logic bank_rst_n;
  logic bank_clk;
  logic bank_pending;

  // The reset register runs on the ungated clock and holds the root gate open
  // while reset is asserted, so reset never waits for pending work or a wake.
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // A flash clear can reach an idle bank with no wake, so it opens the gate.
  dcw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (bank_pending | wake | flush | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // scan chains are stitched by the layout flow
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ------------------------------------------------------------ fill arrival register
  // The line is written into its entry on arrival, but the entry state, the
  // fill order and the port arbiter act on this copy one cycle later, because
  // fill_valid and fill_entry arrive too late to pass through them.
  logic       arrival_valid;
  logic [1:0] arrival_entry;

  always_ff @(posedge bank_clk) begin
    if (!bank_rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= fill_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    arrival_entry <= fill_entry;
  end

  // ------------------------------------------------------------ signals
  logic                    replay_issue;
  logic                    s8_replay_push;
  logic [WORD_W-1:0]       replay_word;
  logic                    replay_ready;
  logic                    replay_queued;
  logic                    replay_queued_next;
  logic                    replay_in_flight;

  logic                    read_enable;
  logic [SET_W-1:0]        read_set;
  logic [3:0]              read_valid;
  logic [4*TAG_WORD_W-1:0] read_word;

  logic                    s6_valid;
  logic                    s7_valid;
  logic                    s8_valid;
  logic                    s8_hit;
  logic [1:0]              s8_way;
  logic [WORD_W-1:0]       s8_word;
  logic [MISS_W-1:0]       s8_line;
  logic                    s8_half;
  logic [OWNER_W-1:0]      s8_owner;
  logic [GEN_W-1:0]        s8_gen;
  logic [1:0]              s8_lane;
  logic [ID_W-1:0]         s8_id;
  logic                    s9_valid;
  logic                    s9_replay;
  logic [1:0]              s9_lane;
  logic [ID_W-1:0]         s9_id;
  logic [DESC_W-1:0]       s9_data;

  logic                    fill_request;
  logic                    fill_wins;
  logic                    fill_queued;
  logic [1:0]              start_entry;
  logic [1:0]              victim_way;
  logic                    hold_valid;
  logic [1:0]              hold_entry;
  logic [SET_W-1:0]        hold_set;
  logic                    tag_valid;
  logic [1:0]              tag_entry;
  logic [TAG_WORD_W-1:0]   tag_word;
  logic [SET_W-1:0]        tag_set;
  logic                    tag_marked;
  logic                    data_valid;
  logic                    data_half;
  logic [1:0]              data_entry;
  logic [1:0]              data_way;
  logic [SET_W-1:0]        data_set;
  logic                    data_marked;
  logic [DESC_W-1:0]       data_word;
  logic                    done_valid;
  logic [1:0]              done_entry;
  logic                    steps_active;

  logic                    answer_available;
  logic [1:0]              answer_lane;
  logic [ID_W-1:0]         answer_id;
  logic [DESC_W-1:0]       answer_data;
  logic                    take_granted;
  logic                    take_refused;
  logic                    answer_held;
  logic                    miss_queued;
  logic                    progress;

  // ------------------------------------------------------------ lookup pipeline
  dcw_bank_pipe #(
    .WORD_W (WORD_W)
  ) u_pipe (
    .clk              (bank_clk),
    .rst_n            (bank_rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_addr      (lookup_addr),
    .lookup_lane      (lookup_lane),
    .lookup_id        (lookup_id),
    .lookup_owner     (lookup_owner),
    .lookup_gen       (lookup_gen),
    .replay_issue     (replay_issue),
    .replay_word      (replay_word),
    .read_enable      (read_enable),
    .read_set         (read_set),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .s8_valid         (s8_valid),
    .s8_hit           (s8_hit),
    .s8_way           (s8_way),
    .s8_word          (s8_word),
    .s8_line          (s8_line),
    .s8_half          (s8_half),
    .s8_owner         (s8_owner),
    .s8_gen           (s8_gen),
    .s8_lane          (s8_lane),
    .s8_id            (s8_id),
    .s9_valid         (s9_valid),
    .s9_replay        (s9_replay),
    .s9_lane          (s9_lane),
    .s9_id            (s9_id),
    .s6_valid         (s6_valid),
    .s7_valid         (s7_valid),
    .replay_in_flight (replay_in_flight)
  );

  // ------------------------------------------------------------ tags, valid bits, LRU
  dcw_bank_tag_array u_tag_array (
    .clk          (bank_clk),
    .rst_n        (bank_rst_n),
    .flush        (flush),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .write_enable (tag_valid && !tag_marked),
    .write_set    (tag_set),
    .write_word   (tag_word),
    .victim_way   (victim_way),
    .hit_enable   (s8_hit),
    .hit_set      (s8_line[SET_W-1:0]),
    .hit_way      (s8_way)
  );

  // ------------------------------------------------------------ fill buffer
  dcw_bank_fill_buffer #(
    .FB_ENTRIES (FB_ENTRIES)
  ) u_fill_buffer (
    .clk              (bank_clk),
    .rst_n            (bank_rst_n),
    .flush            (flush),
    .s8_valid         (s8_valid),
    .s8_hit           (s8_hit),
    .s8_line          (s8_line),
    .s8_half          (s8_half),
    .s8_owner         (s8_owner),
    .s8_gen           (s8_gen),
    .s8_lane          (s8_lane),
    .s8_id            (s8_id),
    .replay           (s8_replay_push),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_data        (fill_data),
    .arrival_valid    (arrival_valid),
    .arrival_entry    (arrival_entry),
    .fill_request     (fill_request),
    .start_entry      (start_entry),
    .fill_wins        (fill_wins),
    .fill_queued      (fill_queued),
    .hold_entry       (hold_entry),
    .hold_set         (hold_set),
    .tag_entry        (tag_entry),
    .tag_word         (tag_word),
    .tag_marked       (tag_marked),
    .data_entry       (data_entry),
    .data_half        (data_half),
    .data_marked      (data_marked),
    .data_word        (data_word),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .answer_available (answer_available),
    .answer_lane      (answer_lane),
    .answer_id        (answer_id),
    .answer_data      (answer_data),
    .ret_grant        (ret_grant),
    .take_granted     (take_granted),
    .take_refused     (take_refused),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .miss_entry       (miss_entry),
    .miss_grant       (miss_grant),
    .miss_queued      (miss_queued),
    .progress         (progress)
  );

  // ------------------------------------------------------------ port winner
  dcw_bank_port_arb u_port_arb (
    .fill_request (fill_request),
    .port_busy    (hold_valid),
    .fill_wins    (fill_wins)
  );

  // ------------------------------------------------------------ fill write steps
  dcw_bank_fill_steps u_fill_steps (
    .clk         (bank_clk),
    .rst_n       (bank_rst_n),
    .start       (fill_wins),
    .start_entry (start_entry),
    .hold_set    (hold_set),
    .victim_way  (victim_way),
    .hold_valid  (hold_valid),
    .hold_entry  (hold_entry),
    .tag_valid   (tag_valid),
    .tag_entry   (tag_entry),
    .tag_set     (tag_set),
    .data_valid  (data_valid),
    .data_half   (data_half),
    .data_entry  (data_entry),
    .data_set    (data_set),
    .data_way    (data_way),
    .done_valid  (done_valid),
    .done_entry  (done_entry),
    .active      (steps_active)
  );

  // ------------------------------------------------------------ replay queue
  // A replay enters the lookup register only when the answer register is
  // empty and no entry wants it, and never into an S6 slot held for a fill.
  dcw_bank_replay_queue #(
    .WIDTH (WORD_W)
  ) u_replay_queue (
    .clk            (bank_clk),
    .rst_n          (bank_rst_n),
    .push           (s8_replay_push),
    .push_word      (s8_word),
    .progress       (progress),
    .pop            (replay_issue),
    .not_empty      (replay_queued),
    .next_not_empty (replay_queued_next),
    .head_word      (replay_word),
    .head_ready     (replay_ready)
  );

  assign replay_issue = replay_queued
                     && replay_ready
                     && !hold_valid
                     && !tag_valid
                     && !answer_held
                     && !answer_available
                     && !replay_in_flight;

  // ------------------------------------------------------------ data SRAMs
  logic                    data_write;
  logic                    data_enable;
  logic [7:0]              data_addr;

  assign data_write  = data_valid && !data_marked;
  assign data_enable = data_write || s8_hit;
  assign data_addr   = data_valid ? {data_set, data_way, data_half}
                                  : {s8_line[SET_W-1:0], s8_way, s8_half};

  dcw_sram_data u_data_low (
    .clk    (bank_clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (data_word[0 +: DESC_W/2]),
    .rdata  (s9_data[0 +: DESC_W/2])
  );

  dcw_sram_data u_data_high (
    .clk    (bank_clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (data_word[DESC_W/2 +: DESC_W/2]),
    .rdata  (s9_data[DESC_W/2 +: DESC_W/2])
  );

  // ------------------------------------------------------------ returns
  dcw_bank_return u_return (
    .clk              (bank_clk),
    .rst_n            (bank_rst_n),
    .s9_valid         (s9_valid),
    .s9_replay        (s9_replay),
    .s9_lane          (s9_lane),
    .s9_id            (s9_id),
    .s9_data          (s9_data),
    .answer_available (answer_available),
    .answer_lane      (answer_lane),
    .answer_id        (answer_id),
    .answer_data      (answer_data),
    .answer_blocked   (replay_in_flight),
    .take_granted     (take_granted),
    .take_refused     (take_refused),
    .answer_held      (answer_held),
    .ret_valid        (ret_valid),
    .ret_answer       (ret_answer),
    .ret_lane         (ret_lane),
    .ret_id           (ret_id),
    .ret_data         (ret_data),
    .ret_grant        (ret_grant),
    .ret_late         (ret_late)
  );

  // ------------------------------------------------------------ lookup port state
  // Input slots are held for the two cycles after a fill wins and while any
  // lookup waits for replay. The inner part of lookup_busy is kept apart in
  // synthesis, so that the late lookup_valid passes a single gate.
  (* keep *) logic busy_inside;

  assign busy_inside = replay_issue || s6_valid || s7_valid || replay_queued_next;

  always_ff @(posedge bank_clk) begin
    if (!bank_rst_n) begin
      lookup_ready <= 1'b0;
      lookup_busy  <= 1'b0;
    end else begin
      lookup_ready <= !fill_wins && !hold_valid && !replay_queued_next;
      lookup_busy  <= lookup_valid || busy_inside;
    end
  end

  // ------------------------------------------------------------ pending work
  assign bank_pending = arrival_valid
                     || s6_valid
                     || s7_valid
                     || s8_valid
                     || s9_valid
                     || ret_valid
                     || answer_held
                     || answer_available
                     || replay_queued
                     || steps_active
                     || fill_queued
                     || miss_valid
                     || miss_queued
                     || !lookup_ready;

endmodule
