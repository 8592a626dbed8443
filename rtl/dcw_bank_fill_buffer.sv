// ============================================================================
// dcw_bank_fill_buffer.sv : miss entries, waiting lookups and line data
// ============================================================================
module dcw_bank_fill_buffer
  import dcw_pkg::*;
#(
  parameter int FB_ENTRIES = 4
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // S8 lookup
  input  logic                  s8_valid,
  input  logic                  s8_hit,
  input  logic [MISS_W-1:0]     s8_line,
  input  logic                  s8_half,
  input  logic [OWNER_W-1:0]    s8_owner,
  input  logic [GEN_W-1:0]      s8_gen,
  input  logic [1:0]            s8_lane,
  input  logic [ID_W-1:0]       s8_id,
  output logic                  replay,

  // line arrival and port request
  input  logic                  fill_valid,
  input  logic [1:0]            fill_entry,
  input  logic [LINE_BITS-1:0]  fill_data,
  input  logic                  arrival_valid,
  input  logic [1:0]            arrival_entry,
  output logic                  fill_request,
  output logic [1:0]            start_entry,
  input  logic                  fill_wins,
  output logic                  fill_queued,

  // write steps
  input  logic [1:0]            hold_entry,
  output logic [SET_W-1:0]      hold_set,
  input  logic [1:0]            tag_entry,
  output logic [TAG_WORD_W-1:0] tag_word,
  output logic                  tag_marked,
  input  logic [1:0]            data_entry,
  input  logic                  data_half,
  output logic                  data_marked,
  output logic [DESC_W-1:0]     data_word,
  input  logic                  done_valid,
  input  logic [1:0]            done_entry,

  // answers
  output logic                  answer_available,
  output logic [1:0]            answer_lane,
  output logic [ID_W-1:0]       answer_id,
  output logic [DESC_W-1:0]     answer_data,
  input  logic                  ret_grant,
  input  logic                  take_granted,
  input  logic                  take_refused,

  // L2 misses
  output logic                  miss_valid,
  output logic [MISS_W-1:0]     miss_addr,
  output logic [1:0]            miss_entry,
  input  logic                  miss_grant,
  output logic                  miss_queued,

  output logic                  progress
);

  localparam int WAITERS = 4;
  localparam int WAIT_W  = 2 + ID_W + 1;   // {lane, id, half}

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_MISS,
    ENTRY_QUEUED,
    ENTRY_WRITE,
    ENTRY_ANSWER
  } entry_state_t;

  entry_state_t          entry_state  [FB_ENTRIES];
  logic                  entry_marked [FB_ENTRIES];
  logic [MISS_W-1:0]     entry_line   [FB_ENTRIES];
  logic [OWNER_W-1:0]    entry_owner  [FB_ENTRIES];
  logic [GEN_W-1:0]      entry_gen    [FB_ENTRIES];
  logic [2:0]            entry_count  [FB_ENTRIES];
  logic [1:0]            entry_served [FB_ENTRIES];
  logic [WAIT_W-1:0]     entry_wait   [FB_ENTRIES][WAITERS];
  logic [LINE_BITS-1:0]  entry_data   [FB_ENTRIES];

  // ------------------------------------------------------------ S8 match
  logic [FB_ENTRIES-1:0] line_match;
  logic [FB_ENTRIES-1:0] list_full;
  logic [FB_ENTRIES-1:0] first_free;
  logic [1:0]            free_index;
  logic                  any_free;

  for (genvar e = 0; e < FB_ENTRIES; e++) begin : gen_match
    logic matchable;

    assign matchable = !entry_marked[e]
                    && (entry_state[e] == ENTRY_MISS
                     || entry_state[e] == ENTRY_QUEUED
                     || entry_state[e] == ENTRY_WRITE);

    assign line_match[e] = matchable
                        && entry_line[e] == s8_line
                        && entry_owner[e] == s8_owner
                        && entry_gen[e] == s8_gen;

    assign list_full[e] = entry_count[e][2];
  end

  always_comb begin
    first_free = '0;
    free_index = '0;
    any_free   = 1'b0;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      if (entry_state[e] == ENTRY_FREE && !any_free) begin
        first_free[e] = 1'b1;
        free_index    = 2'(e);
        any_free      = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ S8 allocate or merge
  // This is the single-cycle loop: the hit comes from the registered tag
  // reads and the result lands in the entry flops, where the next lookup
  // compares one cycle later. Everything else here is precomputed from flops.
  logic                  s8_miss;
  logic                  any_match;
  logic                  match_full;
  logic [FB_ENTRIES-1:0] merge;
  logic [FB_ENTRIES-1:0] alloc;

  assign s8_miss    = s8_valid && !s8_hit;
  assign any_match  = (line_match != '0);
  assign match_full = ((line_match & list_full) != '0);

  assign merge  = (s8_miss && any_match) ? (line_match & ~list_full) : '0;
  assign alloc  = (s8_miss && !any_match) ? first_free : '0;
  assign replay = s8_miss && (any_match ? match_full : !any_free);

  // ------------------------------------------------------------ line arrival
  logic       fill_marked;
  logic       fill_fresh;
  logic       fill_bypass;
  logic [1:0] queue_head;

  always_comb begin
    fill_marked = 1'b1;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      if (arrival_entry == 2'(e)) begin
        fill_marked = entry_marked[e];
      end
    end
  end

  // A fill whose entry was outstanding at a flash clear never asks for the
  // port. One that wins in the cycle of the clear is marked at its end, so
  // its steps run without writing.
  assign fill_fresh   = arrival_valid && !fill_marked;
  assign fill_request = fill_queued || fill_fresh;
  assign start_entry  = fill_queued ? queue_head : arrival_entry;
  assign fill_bypass  = fill_wins && !fill_queued;

  dcw_bank_index_fifo #(
    .DEPTH (FB_ENTRIES)
  ) u_fill_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (flush),
    .push       (fill_fresh && !fill_bypass),
    .push_index (arrival_entry),
    .pop        (fill_wins && fill_queued),
    .not_empty  (fill_queued),
    .head       (queue_head)
  );

  // ------------------------------------------------------------ answer selection
  logic [FB_ENTRIES-1:0] answering;
  logic [1:0]            answer_index;
  logic                  answer_half;
  logic [LINE_BITS-1:0]  answer_line;

  for (genvar e = 0; e < FB_ENTRIES; e++) begin : gen_answering
    assign answering[e] = (entry_state[e] == ENTRY_ANSWER);
  end

  assign answer_available = (answering != '0);

  always_comb begin
    answer_index = '0;
    for (int e = FB_ENTRIES - 1; e >= 0; e--) begin
      if (answering[e]) begin
        answer_index = 2'(e);
      end
    end
  end

  always_comb begin
    answer_lane = '0;
    answer_id   = '0;
    answer_half = 1'b0;
    answer_line = '0;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      if (answer_index == 2'(e)) begin
        {answer_lane, answer_id, answer_half} = entry_wait[e][entry_served[e]];
        answer_line = entry_data[e];
      end
    end
  end

  assign answer_data = answer_half ? answer_line[DESC_W +: DESC_W] : answer_line[0 +: DESC_W];

  // ------------------------------------------------------------ write step fields
  logic [LINE_BITS-1:0] data_line;

  always_comb begin
    hold_set    = '0;
    tag_word    = '0;
    tag_marked  = 1'b1;
    data_marked = 1'b1;
    data_line   = '0;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      if (hold_entry == 2'(e)) begin
        hold_set = entry_line[e][SET_W-1:0];
      end
      if (tag_entry == 2'(e)) begin
        tag_word   = {entry_line[e][MISS_W-1:SET_W], entry_owner[e], entry_gen[e]};
        tag_marked = entry_marked[e];
      end
      if (data_entry == 2'(e)) begin
        data_marked = entry_marked[e];
        data_line   = entry_data[e];
      end
    end
  end

  assign data_word = data_half ? data_line[DESC_W +: DESC_W] : data_line[0 +: DESC_W];

  // ------------------------------------------------------------ entries
  // ret_grant and flush arrive late. The entry state and the answer count
  // are formed from flops for both outcomes of the grant and kept apart in
  // synthesis, so that the allocation of S8, the flash clear and the grant
  // are the last selects in front of the registers. Allocation takes only a
  // free entry, the clear only a waiting one and the last answer only an
  // answering one, so none of them can meet another.
  logic [FB_ENTRIES-1:0] entry_done;
  logic [FB_ENTRIES-1:0] entry_last;

  for (genvar e = 0; e < FB_ENTRIES; e++) begin : gen_entry
    logic                    line_here;
    logic                    fill_here;
    logic                    start_here;
    logic                    answer_here;
    logic                    freed;
    (* keep *) logic         clear_here;
    (* keep *) logic         freed_granted;
    (* keep *) logic         freed_refused;
    (* keep *) entry_state_t state_settled;
    (* keep *) logic [1:0]   served_granted;
    (* keep *) logic [1:0]   served_refused;

    assign line_here   = fill_valid && (fill_entry == 2'(e));
    assign fill_here   = arrival_valid && (arrival_entry == 2'(e));
    assign start_here  = fill_wins && (start_entry == 2'(e));
    assign answer_here = (answer_index == 2'(e));

    assign entry_done[e] = done_valid && (done_entry == 2'(e));
    assign entry_last[e] = answer_here && ({1'b0, entry_served[e]} == entry_count[e] - 3'd1);

    // state
    assign clear_here = !start_here
                     && (entry_state[e] == ENTRY_QUEUED
                      || (entry_state[e] == ENTRY_MISS && fill_here && !entry_marked[e]));

    assign freed_granted = take_granted && entry_last[e];
    assign freed_refused = take_refused && entry_last[e];
    assign freed         = ret_grant ? freed_granted : freed_refused;

    always_comb begin
      state_settled = entry_state[e];
      case (entry_state[e])
        ENTRY_MISS: begin
          if (fill_here) begin
            if (entry_marked[e]) begin
              state_settled = ENTRY_ANSWER;
            end else if (start_here) begin
              state_settled = ENTRY_WRITE;
            end else begin
              state_settled = ENTRY_QUEUED;
            end
          end
        end
        ENTRY_QUEUED: begin
          if (start_here) begin
            state_settled = ENTRY_WRITE;
          end
        end
        ENTRY_WRITE: begin
          if (entry_done[e]) begin
            state_settled = ENTRY_ANSWER;
          end
        end
        ENTRY_FREE,
        ENTRY_ANSWER: begin
          state_settled = entry_state[e];
        end
        default: begin
          state_settled = ENTRY_FREE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_FREE;
      end else if (alloc[e]) begin
        entry_state[e] <= ENTRY_MISS;
      end else if (flush && clear_here) begin
        entry_state[e] <= ENTRY_ANSWER;
      end else if (freed) begin
        entry_state[e] <= ENTRY_FREE;
      end else begin
        entry_state[e] <= state_settled;
      end
    end

    // Every entry still in use at a flash clear is marked. An entry is never
    // allocated during a clear, because the clear waits for S8 to drain.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_marked[e] <= 1'b0;
      end else begin
        entry_marked[e] <= flush || (entry_marked[e] && !alloc[e]);
      end
    end

    // line, owner and generation
    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        entry_line[e]  <= s8_line;
        entry_owner[e] <= s8_owner;
        entry_gen[e]   <= s8_gen;
      end
    end

    // waiting lookups
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count[e] <= '0;
      end else if (alloc[e]) begin
        entry_count[e] <= 3'd1;
      end else if (merge[e]) begin
        entry_count[e] <= entry_count[e] + 3'd1;
      end
    end

    assign served_granted = entry_served[e] + {1'b0, take_granted && answer_here};
    assign served_refused = entry_served[e] + {1'b0, take_refused && answer_here};

    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        entry_served[e] <= '0;
      end else if (ret_grant) begin
        entry_served[e] <= served_granted;
      end else begin
        entry_served[e] <= served_refused;
      end
    end

    for (genvar k = 0; k < WAITERS; k++) begin : gen_wait
      logic write_here;

      assign write_here = (k == 0 && alloc[e])
                       || (merge[e] && entry_count[e] == 3'(k));

      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_wait[e][k] <= {s8_lane, s8_id, s8_half};
        end
      end
    end

    // line data
    always_ff @(posedge clk) begin
      if (line_here) begin
        entry_data[e] <= fill_data;
      end
    end
  end

  // A freed entry, a line that stops being matchable or a flash clear can
  // let a queued lookup through.
  (* keep *) logic progress_granted;
  (* keep *) logic progress_refused;

  assign progress_granted = (entry_done != '0) || (take_granted && (entry_last != '0));
  assign progress_refused = (entry_done != '0) || (take_refused && (entry_last != '0));
  assign progress         = flush || (ret_grant ? progress_granted : progress_refused);

  // ------------------------------------------------------------ L2 miss requests
  logic              miss_load;
  logic [1:0]        miss_head;
  logic [MISS_W-1:0] miss_head_line;

  // The request register reloads only when empty, so miss_grant drives a
  // single flop and a bank's requests leave at most every other cycle.
  assign miss_load = miss_queued && !miss_valid;

  dcw_bank_index_fifo #(
    .DEPTH (FB_ENTRIES)
  ) u_miss_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (alloc != '0),
    .push_index (free_index),
    .pop        (miss_load),
    .not_empty  (miss_queued),
    .head       (miss_head)
  );

  always_comb begin
    miss_head_line = '0;
    for (int e = 0; e < FB_ENTRIES; e++) begin
      if (miss_head == 2'(e)) begin
        miss_head_line = entry_line[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (miss_load) begin
      miss_valid <= 1'b1;
    end else if (miss_grant) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_addr  <= miss_head_line;
      miss_entry <= miss_head;
    end
  end

endmodule
