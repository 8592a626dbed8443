// ============================================================================
// dcw_tb_scoreboard.sv : expected descriptors, order and timing checks
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_scoreboard
  import dcw_pkg::*;
  import dcw_tb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  real                      period_ns,
  input  longint                   cycle,

  // sequencer request and the driver's own label for it
  input  logic                     seq_req_valid,
  input  logic                     seq_req_ready,
  input  logic [ID_W-1:0]          seq_req_id,
  input  logic                     seq_req_bind,
  input  logic [2:0]               seq_req_set,
  input  logic [3:0]               seq_req_binding,
  input  logic [LANES-1:0]         seq_req_mask,
  input  logic [LANES*INDEX_W-1:0] seq_req_index,
  input  seq_item_t                seq_item,

  // descriptor return
  input  logic [LANES-1:0]         desc_ret_valid,
  input  logic [LANES*ID_W-1:0]    desc_ret_id,
  input  logic [LANES*2-1:0]       desc_ret_status,
  input  logic [LANES*DESC_W-1:0]  desc_ret_data,

  // GPU MMU
  input  logic                     mmu_req_valid,
  input  logic                     mmu_req_ready,
  input  logic [3:0]               mmu_req_id,
  input  logic [VADDR_W-1:5]       mmu_req_vaddr,
  input  logic                     mmu_rsp_valid,
  input  logic                     mmu_rsp_ready,
  input  logic [3:0]               mmu_rsp_id,
  input  logic [PADDR_W-1:5]       mmu_rsp_paddr,
  input  logic                     mmu_rsp_fault,

  // L2
  input  logic                     l2_req_valid,
  input  logic [PADDR_W-1:6]       l2_req_addr,
  input  logic                     l2_fill_valid,

  // register port
  input  logic                     reg_req,
  input  logic                     reg_ack,
  input  logic                     reg_we,
  input  logic [REG_ADDR_W-1:0]    reg_addr,
  input  logic [31:0]              reg_wdata,
  input  logic [31:0]              reg_rdata,

  output logic [63:0]              id_busy
);

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct packed {
    logic             busy;
    longint           serial;
    longint           accept_cycle;
    longint           accept_ps;
    logic [7:0]       word_index;
    logic [3:0]       mask;
    logic [3:0]       pending;
    logic [3:0][15:0] index;
    logic [1:0][63:0] words;
    logic [1:0]       word_count;
    logic             awaits_pointer;
    logic [2:0]       views;
    logic [3:0]       alive;
    view_t [3:0]      view;
    logic [3:0]       ordered;
    logic [3:0]       must_miss;
    logic [3:0][63:0] earliest;
    logic [3:0][63:0] latest;
    logic             exact;
    logic             nostall;
    int               tag;
    logic             check;
    logic [1:0]       check_lane;
    logic [1:0]       check_status;
    logic [45:0]      check_daddr;
  } entry_t;

  typedef struct packed {
    logic        valid;
    logic        abandoned;
    logic        requested;
    logic        responded;
    logic        wrap;
    logic        redo;
    longint      start_ps;
    longint      response_ps;
    logic [43:0] vbase;
    pointer_t    next;
  } pending_t;

  entry_t      entries [64];
  pointer_t    pointers [16];
  pending_t    pending_write [16];
  logic [63:0] layout [256];
  logic        layout_known [256];
  logic [26:0] pointer_stage  = '0;
  logic [31:0] layout_stage   = '0;
  logic        pointer_stage_cut = 1'b0;
  logic        layout_stage_cut  = 1'b0;

  logic        layout_pending    = 1'b0;
  logic        layout_abandoned  = 1'b0;
  logic [7:0]  layout_pending_index = '0;
  logic [63:0] layout_pending_word  = '0;
  longint      layout_pending_ps    = 0;
  logic        layout_redo          = 1'b0;
  logic [63:0] layout_redo_word     = '0;
  logic        layout_either [256];
  logic [63:0] layout_other  [256];

  // cache knowledge: entries that can exist, and entries known to be present
  bit          possible [longint];
  int          possible_count [128];
  bit          resident [longint];
  longint      window_tuples[$];
  int          flush_open        = 0;
  logic        clear_abandoned   = 1'b0;
  longint      last_flush_end_ps = -1;
  longint      last_reset_ps     = -1;
  int          line_wanted [longint];
  longint      line_last_request_ps [longint];

  // timing model
  longint      hold_first[$];
  longint      hold_last[$];
  longint      closed_end = -1000;
  longint      stated_end = -1000;
  longint      last_fill_cycle = -1000;

  // counters for the tests
  logic        exact_mode      = 1'b0;
  logic [15:0] stray_pointers  = '0;   // responses the tests repeat, which must be ignored
  longint      serial_count    = 0;
  longint      returned        = 0;
  longint      accepted        = 0;
  int          outstanding_count = 0;
  int          word_outstanding [256];
  int          nostall_max     = 0;
  int          nostall_min     = 1000;
  longint      nostall_count   = 0;
  longint      timed_lanes     = 0;
  longint      early_lanes     = 0;
  logic [3:0][15:0] tag_latency [int];
  longint      tag_return [int];

  logic        trace = 1'b0;

  // reset tracking
  logic        judge_core   = 1'b0;
  logic        judge_reg    = 1'b0;
  int          core_low     = 0;
  int          reg_low      = 0;

  // register access in progress
  logic        access_active  = 1'b0;
  logic        access_write   = 1'b0;
  logic [11:0] access_addr    = '0;
  logic [31:0] access_wdata   = '0;
  longint      request_rise_ps = 0;
  logic        request_seen   = 1'b0;
  logic        ack_seen       = 1'b0;
  logic        access_cut     = 1'b0;

  initial begin
    trace   = $test$plusargs("trace");
    id_busy = '0;
    for (int id = 0; id < 64; id++) begin
      entries[id] = '0;
    end
    for (int p = 0; p < 16; p++) begin
      pointers[p]      = '0;
      pending_write[p] = '0;
    end
    for (int word = 0; word < 256; word++) begin
      layout[word]        = '0;
      layout_known[word]  = 1'b0;
      layout_either[word] = 1'b0;
      layout_other[word]  = '0;
    end
    for (int slot = 0; slot < 128; slot++) begin
      possible_count[slot] = 0;
    end
    for (int word = 0; word < 256; word++) begin
      word_outstanding[word] = 0;
    end
  end

  // ==========================================================================
  // Common functions
  // ==========================================================================
  // $realtime passes through a variable, because the simulator takes it in
  // whole ns inside an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint half_ps();
    return longint'(period_ns * 500.0);
  endfunction

  function automatic bit definite(longint tuple);
    return resident.exists(tuple) && flush_open == 0 &&
           possible_count[tuple_bank(tuple) * BANK_SETS + tuple_set(tuple)] <= WAYS;
  endfunction

  function automatic void add_possible(longint tuple);
    if (!possible.exists(tuple)) begin
      possible[tuple] = 1'b1;
      possible_count[tuple_bank(tuple) * BANK_SETS + tuple_set(tuple)]++;
    end
    if (flush_open > 0) begin
      window_tuples.push_back(tuple);
    end
  endfunction

  function automatic void want_line(logic [44:0] line, int change);
    if (line_wanted.exists(longint'(line))) begin
      line_wanted[longint'(line)] += change;
    end else begin
      line_wanted[longint'(line)] = change;
    end
  endfunction

  function automatic string view_text(view_t view, int lane);
    return $sformatf("status %0d address 0x%012h (bank %0d set %0d half %0d)",
                     view.status[lane], {view.daddr[lane], 5'd0}, bank_of(view.daddr[lane]),
                     set_of(view.daddr[lane]), view.daddr[lane][0]);
  endfunction

  // ------------------------------------------------------------ flush windows
  // A clear may happen anywhere between the write and its acknowledge, so no
  // entry is known present while a window is open, and entries of requests
  // accepted in the window stay possible after it.
  function automatic void open_flush_window();
    flush_open++;
    resident.delete();
  endfunction

  function automatic void close_flush_window(logic flushed);
    if (flushed) begin
      possible.delete();
      for (int slot = 0; slot < 128; slot++) begin
        possible_count[slot] = 0;
      end
      foreach (window_tuples[entry]) begin
        if (!possible.exists(window_tuples[entry])) begin
          possible[window_tuples[entry]] = 1'b1;
          possible_count[tuple_bank(window_tuples[entry]) * BANK_SETS + tuple_set(window_tuples[entry])]++;
        end
      end
      resident.delete();
      last_flush_end_ps = now_ps();
    end
    if (flush_open > 0) begin
      flush_open--;
    end
    if (flush_open == 0) begin
      window_tuples.delete();
    end
  endfunction

  // ------------------------------------------------------------ core reset
  function automatic void core_reset_model();
    for (int id = 0; id < 64; id++) begin
      entries[id].busy = 1'b0;
    end
    for (int word = 0; word < 256; word++) begin
      word_outstanding[word] = 0;
    end
    outstanding_count = 0;
    id_busy = '0;
    for (int p = 0; p < 16; p++) begin
      pointers[p]      = '0;
      pending_write[p] = '0;
    end
    possible.delete();
    resident.delete();
    window_tuples.delete();
    for (int slot = 0; slot < 128; slot++) begin
      possible_count[slot] = 0;
    end
    flush_open      = 0;
    clear_abandoned = 1'b0;
    line_wanted.delete();
    hold_first.delete();
    hold_last.delete();
    closed_end    = -1000;
    stated_end    = -1000;
    last_reset_ps = now_ps();
    pointer_stage = '0;
    layout_stage  = '0;

    // access in progress
    // The core side has either finished it before the reset or performs it
    // again from its start, with the staging registers cleared. Which one
    // shows when it is acknowledged, by the MMU request or by a read.
    if (access_active) begin
      access_cut = 1'b1;
      if (access_write && access_addr >= REG_PTR_BASE && access_addr < REG_PTR_BASE + 12'd32 &&
          access_addr[0]) begin
        int pointer;
        pointer = int'(access_addr - REG_PTR_BASE) >> 1;
        pending_write[pointer].valid    = 1'b1;
        pending_write[pointer].redo     = 1'b1;
        pending_write[pointer].start_ps = request_rise_ps;
        pending_write[pointer].vbase    = {access_wdata[16:0], 27'd0};
      end
      if (access_write && access_addr >= REG_LAYOUT && access_addr < REG_LAYOUT + 12'h200 && access_addr[0]) begin
        layout_redo      = 1'b1;
        layout_redo_word = {access_wdata, 32'd0};
      end
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  // Lane register timing. The earliest cycle in which a request can reach
  // the lane register follows from the stages alone, with every bubble in
  // front of it closed. The latest is the one that the interface states, in
  // which each cycle that an earlier request spends in the lane register
  // after its first delays a request still in S1 to S4 or the skid register
  // by one cycle.
  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic longint stated_start(longint accepted_cycle);
    longint delay;
    int     covered;
    while (hold_last.size() > 0 && hold_last[0] <= accepted_cycle) begin
      void'(hold_first.pop_front());
      void'(hold_last.pop_front());
    end
    delay = later(0, stated_end + 1 - (accepted_cycle + FIRST_GRANT));
    forever begin
      covered = 0;
      foreach (hold_first[entry]) begin
        for (longint held = hold_first[entry]; held <= hold_last[entry]; held++) begin
          if (held > accepted_cycle && held < accepted_cycle + FIRST_GRANT + delay) begin
            covered++;
          end
        end
      end
      if (covered <= delay) begin
        return accepted_cycle + FIRST_GRANT + delay;
      end
      delay = covered;
    end
  endfunction

  function automatic void accept();
    entry_t      entry;
    int          pointer;
    pointer_t    pointer_choice [2];
    int          pointer_choices;
    logic [63:0] word_choice [2];
    int          word_choices;
    int          views;
    longint      first_start;
    longint      last_start;
    int          shortest_hold;
    int          longest_hold;

    entry              = '0;
    entry.busy         = 1'b1;
    entry.serial       = serial_count;
    entry.accept_cycle = cycle;
    entry.accept_ps    = now_ps() + half_ps();
    entry.word_index   = {seq_req_bind, seq_req_set, seq_req_binding};
    entry.mask         = seq_req_mask;
    entry.pending      = seq_req_mask;
    entry.exact        = exact_mode;
    entry.tag          = seq_item.tag;
    entry.check        = seq_item.check;
    entry.check_lane   = seq_item.check_lane;
    entry.check_status = seq_item.check_status;
    entry.check_daddr  = seq_item.check_daddr;
    serial_count++;
    accepted++;

    // candidate bindings
    // A request accepted after a pointer write started may take the new
    // binding, which is known once the MMU has answered.
    pointer                   = {seq_req_bind, seq_req_set};
    pointer_choice[0]         = pointers[pointer];
    pointer_choices           = 1;
    entry.index               = seq_req_index;
    if (pending_write[pointer].valid && entry.accept_ps > pending_write[pointer].start_ps) begin
      if (pending_write[pointer].responded) begin
        pointer_choice[1] = pending_write[pointer].next;
        pointer_choices   = 2;
      end else begin
        entry.awaits_pointer = 1'b1;
      end
    end
    word_choice[0] = layout[entry.word_index];
    word_choices   = 1;
    if (layout_pending && layout_pending_index == entry.word_index &&
        entry.accept_ps > layout_pending_ps) begin
      word_choice[1] = layout_pending_word;
      word_choices   = 2;
    end
    if (layout_either[entry.word_index] && seq_req_mask != 4'd0) begin
      fail($sformatf("bench sent a request to pointer %0d binding %0d, whose layout word a core reset left unsettled",
                     pointer, seq_req_binding));
    end
    if (!layout_known[entry.word_index] && pointer_choice[0].state == PTR_BOUND && seq_req_mask != 4'd0) begin
      fail($sformatf("bench sent a request to pointer %0d binding %0d, whose layout word was never written",
                     pointer, seq_req_binding));
    end
    entry.words[0]   = word_choice[0];
    entry.words[1]   = word_choice[1];
    entry.word_count = 2'(word_choices);

    views = 0;
    for (int p = 0; p < pointer_choices; p++) begin
      for (int w = 0; w < word_choices; w++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [15:0] index;
          index = seq_req_index[16*lane +: 16];
          entry.view[views].status[lane] = lane_status(pointer_choice[p].state, word_choice[w], index);
          entry.view[views].daddr[lane]  = lane_daddr(pointer_choice[p].pbase, word_choice[w], index);
        end
        entry.view[views].owner = 4'(pointer);
        entry.view[views].gen   = pointer_choice[p].gen;
        views++;
      end
    end
    entry.views = 3'(views);
    entry.alive = 4'((1 << views) - 1);

    // lane classes
    for (int lane = 0; lane < LANES; lane++) begin
      logic   all_error;
      logic   all_ok;
      logic   one_tuple;
      longint tuple;
      if (!seq_req_mask[lane]) begin
        continue;
      end
      all_error = 1'b1;
      all_ok    = 1'b1;
      one_tuple = 1'b1;
      tuple     = tuple_of(entry.view[0].daddr[lane], entry.view[0].owner, entry.view[0].gen);
      for (int v = 0; v < views; v++) begin
        if (entry.view[v].status[lane] == STATUS_OK) begin
          all_error = 1'b0;
          if (tuple_of(entry.view[v].daddr[lane], entry.view[v].owner, entry.view[v].gen) != tuple) begin
            one_tuple = 1'b0;
          end
        end else begin
          all_ok = 1'b0;
        end
      end
      entry.ordered[lane]   = !entry.awaits_pointer && (all_error || (all_ok && one_tuple && definite(tuple)));
      entry.must_miss[lane] = !entry.awaits_pointer && all_ok && one_tuple && !possible.exists(tuple);
      for (int v = 0; v < views; v++) begin
        if (entry.view[v].status[lane] == STATUS_OK) begin
          add_possible(tuple_of(entry.view[v].daddr[lane], entry.view[v].owner, entry.view[v].gen));
          want_line(line_of(entry.view[v].daddr[lane]), 1);
        end
      end
    end

    // return window of each lane
    // There is one lane register and one grant per bank and cycle, lowest
    // lane first. Error lanes are granted at once.
    if (seq_req_mask != 4'd0) begin
      first_start = later(cycle + FIRST_GRANT, closed_end + 1);
      last_start  = stated_start(cycle);
    end else begin
      first_start = cycle + FIRST_GRANT;
      last_start  = cycle + FIRST_GRANT;
    end
    entry.nostall  = entry.exact && (last_start == cycle + FIRST_GRANT);
    shortest_hold  = 4;
    longest_hold   = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      entry.earliest[lane] = 64'(first_start + 3 + GRANT_TO_RETURN);
      entry.latest[lane]   = 64'(last_start + GRANT_TO_RETURN);
    end
    for (int v = 0; v < views; v++) begin
      int per_bank [4];
      int deepest;
      for (int bank = 0; bank < 4; bank++) begin
        per_bank[bank] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int position;
        position = 0;
        if (!seq_req_mask[lane]) begin
          continue;
        end
        if (entry.view[v].status[lane] == STATUS_OK) begin
          position = per_bank[bank_of(entry.view[v].daddr[lane])];
          per_bank[bank_of(entry.view[v].daddr[lane])]++;
        end
        if (first_start + position + GRANT_TO_RETURN < longint'(entry.earliest[lane])) begin
          entry.earliest[lane] = 64'(first_start + position + GRANT_TO_RETURN);
        end
        if (last_start + position + GRANT_TO_RETURN > longint'(entry.latest[lane])) begin
          entry.latest[lane] = 64'(last_start + position + GRANT_TO_RETURN);
        end
      end
      deepest = 1;
      for (int bank = 0; bank < 4; bank++) begin
        if (per_bank[bank] > deepest) begin
          deepest = per_bank[bank];
        end
      end
      if (deepest < shortest_hold) begin
        shortest_hold = deepest;
      end
      if (deepest > longest_hold) begin
        longest_hold = deepest;
      end
    end

    // a binding still to be chosen may place the lanes on any banks
    if (entry.awaits_pointer) begin
      shortest_hold = 1;
      longest_hold  = $countones(seq_req_mask);
      for (int lane = 0; lane < LANES; lane++) begin
        entry.earliest[lane] = 64'(first_start + GRANT_TO_RETURN);
        entry.latest[lane]   = 64'(last_start + longest_hold - 1 + GRANT_TO_RETURN);
      end
    end
    if (longest_hold > 1) begin
      entry.nostall = 1'b0;
    end
    if (seq_req_mask != 4'd0) begin
      closed_end = first_start + shortest_hold - 1;
      stated_end = last_start + longest_hold - 1;
      if (longest_hold > 1) begin
        hold_first.push_back(last_start + 1);
        hold_last.push_back(stated_end);
      end
    end

    if (trace) begin
      for (int v = 0; v < views; v++) begin
        $display("trace %0d accept id %0d view %0d gen %0d lines %012h %012h %012h %012h", cycle, seq_req_id, v,
                 entry.view[v].gen, {line_of(entry.view[v].daddr[0]), 6'd0}, {line_of(entry.view[v].daddr[1]), 6'd0},
                 {line_of(entry.view[v].daddr[2]), 6'd0}, {line_of(entry.view[v].daddr[3]), 6'd0});
      end
      $display("trace %0d accept id %0d pointer %0d binding %0d mask %b views %0d ordered %b miss %b window %0d-%0d %0d-%0d %0d-%0d %0d-%0d banks %0d %0d %0d %0d status %0d %0d %0d %0d",
               cycle, seq_req_id, pointer, seq_req_binding, seq_req_mask, views, entry.ordered, entry.must_miss,
               longint'(entry.earliest[0]) - cycle, longint'(entry.latest[0]) - cycle,
               longint'(entry.earliest[1]) - cycle, longint'(entry.latest[1]) - cycle,
               longint'(entry.earliest[2]) - cycle, longint'(entry.latest[2]) - cycle,
               longint'(entry.earliest[3]) - cycle, longint'(entry.latest[3]) - cycle,
               bank_of(entry.view[0].daddr[0]), bank_of(entry.view[0].daddr[1]),
               bank_of(entry.view[0].daddr[2]), bank_of(entry.view[0].daddr[3]),
               entry.view[0].status[0], entry.view[0].status[1], entry.view[0].status[2], entry.view[0].status[3]);
    end

    // register
    if (seq_req_mask != 4'd0) begin
      if (entries[seq_req_id].busy) begin
        fail($sformatf("request id %0d accepted while still outstanding", seq_req_id));
      end
      entries[seq_req_id] = entry;
      id_busy[seq_req_id] = 1'b1;
      outstanding_count++;
      word_outstanding[entry.word_index]++;
    end
  endfunction

  // ==========================================================================
  // Returns
  // ==========================================================================
  function automatic void return_lane(int lane);
    logic [5:0]   id;
    logic [1:0]   status;
    logic [255:0] data;
    logic [3:0]   alive;
    entry_t       entry;
    longint       latency;

    id     = desc_ret_id[6*lane +: 6];
    status = desc_ret_status[2*lane +: 2];
    data   = desc_ret_data[256*lane +: 256];
    returned++;
    if (trace) begin
      $display("trace %0d return lane %0d id %0d status %0d after %0d", cycle, lane, id, status,
               cycle - entries[id].accept_cycle);
    end

    if (!entries[id].busy || !entries[id].pending[lane]) begin
      fail($sformatf("lane %0d returned id %0d status %0d, which has no outstanding lookup on that lane",
                     lane, id, status));
      return;
    end
    entry = entries[id];

    // hits and errors of one lane come back in request order
    for (int other = 0; other < 64; other++) begin
      if (other != int'(id) && entries[other].busy && entries[other].pending[lane] &&
          entries[other].ordered[lane] && entries[other].serial < entry.serial) begin
        fail($sformatf("lane %0d: id %0d (accepted in cycle %0d) overtook id %0d (accepted in cycle %0d), which must return in order",
                       lane, id, entry.accept_cycle, other, entries[other].accept_cycle));
        entries[other].ordered[lane] = 1'b0;
      end
    end

    // status and data against each candidate binding
    alive = 4'd0;
    for (int v = 0; v < int'(entry.views); v++) begin
      logic [255:0] expected;
      if (!entry.alive[v]) begin
        continue;
      end
      expected = (entry.view[v].status[lane] == STATUS_OK) ? descriptor_data(entry.view[v].daddr[lane]) : '0;
      if (status == entry.view[v].status[lane] && data == expected) begin
        alive[v] = 1'b1;
      end
    end
    if (alive == 4'd0) begin
      string expected_text;
      expected_text = "";
      for (int v = 0; v < int'(entry.views); v++) begin
        if (entry.alive[v]) begin
          expected_text = {expected_text, $sformatf(" [%s]", view_text(entry.view[v], lane))};
        end
      end
      fail($sformatf("lane %0d id %0d (accepted in cycle %0d): status %0d data %0h..., expected%s",
                     lane, id, entry.accept_cycle, status, data[255:192], expected_text));
    end else begin
      entry.alive = alive;
    end

    // walk vector
    if (entry.check && entry.check_lane == 2'(lane)) begin
      if (status != entry.check_status ||
          (status == STATUS_OK && data != descriptor_data(entry.check_daddr))) begin
        fail($sformatf("walk vector (tag %0d): lane %0d status %0d, expected status %0d address 0x%012h",
                       entry.tag, lane, status, entry.check_status, {entry.check_daddr, 5'd0}));
      end
    end

    // timing
    latency = cycle - entry.accept_cycle;
    if (cycle < longint'(entry.earliest[lane])) begin
      fail($sformatf("lane %0d id %0d returned in cycle %0d, before cycle %0d that the pipeline allows",
                     lane, id, cycle, longint'(entry.earliest[lane])));
    end
    if (entry.exact && entry.ordered[lane]) begin
      timed_lanes++;
      early_lanes += (cycle < longint'(entry.latest[lane])) ? 1 : 0;
    end
    if (entry.exact && entry.ordered[lane] && cycle > longint'(entry.latest[lane])) begin
      fail($sformatf("lane %0d id %0d (accepted in cycle %0d) returned after %0d cycles, the stated stalls allow %0d",
                     lane, id, entry.accept_cycle, latency,
                     longint'(entry.latest[lane]) - entry.accept_cycle));
    end
    if (entry.nostall && entry.ordered[lane] && status == STATUS_OK &&
        last_fill_cycle < entry.accept_cycle - 12) begin
      nostall_count++;
      if (int'(latency) > nostall_max) begin
        nostall_max = int'(latency);
      end
      if (int'(latency) < nostall_min) begin
        nostall_min = int'(latency);
      end
    end

    // a lookup that no earlier lookup can have fetched must go to L2
    if (entry.must_miss[lane] && status == STATUS_OK) begin
      longint line;
      line = longint'(line_of(entry.view[0].daddr[lane]));
      if (!line_last_request_ps.exists(line) || line_last_request_ps[line] <= entry.accept_ps) begin
        fail($sformatf("lane %0d id %0d (accepted in cycle %0d, owner %0d generation %0d) hit line 0x%012h, which no lookup fetched since the last clear or rebind",
                       lane, id, entry.accept_cycle, entry.view[0].owner, entry.view[0].gen,
                       {line_of(entry.view[0].daddr[lane]), 6'd0}));
      end
    end

    // known present from now on
    if (status == STATUS_OK && flush_open == 0 &&
        entry.accept_ps > last_flush_end_ps && entry.accept_ps > last_reset_ps) begin
      logic   one_tuple;
      longint tuple;
      one_tuple = 1'b1;
      tuple     = -1;
      for (int v = 0; v < int'(entry.views); v++) begin
        if (entry.alive[v]) begin
          if (tuple < 0) begin
            tuple = tuple_of(entry.view[v].daddr[lane], entry.view[v].owner, entry.view[v].gen);
          end else if (tuple != tuple_of(entry.view[v].daddr[lane], entry.view[v].owner, entry.view[v].gen)) begin
            one_tuple = 1'b0;
          end
        end
      end
      if (one_tuple && tuple >= 0) begin
        resident[tuple] = 1'b1;
      end
    end

    for (int v = 0; v < int'(entry.views); v++) begin
      if (entry.view[v].status[lane] == STATUS_OK) begin
        want_line(line_of(entry.view[v].daddr[lane]), -1);
      end
    end

    if (entry.tag != 0) begin
      if (!tag_latency.exists(entry.tag)) begin
        tag_latency[entry.tag] = '0;
      end
      tag_latency[entry.tag][lane] = 16'(latency);
      tag_return[4 * entry.tag + lane] = cycle;
    end

    entry.pending[lane] = 1'b0;
    if (entry.pending == 4'd0) begin
      entry.busy   = 1'b0;
      id_busy[id]  = 1'b0;
      outstanding_count--;
      word_outstanding[entry.word_index]--;
    end
    entries[id] = entry;
  endfunction

  // ==========================================================================
  // MMU and L2
  // ==========================================================================
  function automatic void mmu_request();
    if (!pending_write[mmu_req_id].valid || pending_write[mmu_req_id].requested) begin
      fail($sformatf("MMU request for pointer %0d, which has no translation to send", mmu_req_id));
      return;
    end
    if (mmu_req_vaddr != pending_write[mmu_req_id].vbase) begin
      fail($sformatf("MMU request for pointer %0d carries 0x%013h, expected 0x%013h",
                     mmu_req_id, {mmu_req_vaddr, 5'd0}, {pending_write[mmu_req_id].vbase, 5'd0}));
    end
    pending_write[mmu_req_id].requested = 1'b1;
  endfunction

  function automatic void mmu_response();
    pointer_t next;
    int       pointer;
    pointer = int'(mmu_rsp_id);
    if (stray_pointers[pointer] &&
        !(pending_write[pointer].valid && pending_write[pointer].requested && !pending_write[pointer].responded)) begin
      return;
    end
    if (!pending_write[pointer].valid || !pending_write[pointer].requested ||
        pending_write[pointer].responded) begin
      fail($sformatf("MMU response for pointer %0d, which has no request outstanding", pointer));
      return;
    end
    next       = pointers[pointer];
    next.vbase = pending_write[pointer].vbase;
    if (mmu_rsp_fault) begin
      next.state = PTR_FAULTED;
    end else begin
      next.state = PTR_BOUND;
      next.pbase = mmu_rsp_paddr;
      next.gen   = pointers[pointer].gen + 4'd1;
    end
    pending_write[pointer].next        = next;
    pending_write[pointer].responded   = 1'b1;
    pending_write[pointer].response_ps = now_ps() + half_ps();

    // requests still waiting ahead of pointer select may take it
    for (int id = 0; id < 64; id++) begin
      if (entries[id].busy && entries[id].awaits_pointer && entries[id].word_index[7:4] == 4'(pointer)) begin
        entries[id].awaits_pointer = 1'b0;
        if (entries[id].pending == entries[id].mask) begin
          for (int w = 0; w < int'(entries[id].word_count); w++) begin
            int v;
            v = int'(entries[id].views);
            for (int lane = 0; lane < LANES; lane++) begin
              entries[id].view[v].status[lane] = lane_status(next.state, entries[id].words[w], entries[id].index[lane]);
              entries[id].view[v].daddr[lane]  = lane_daddr(next.pbase, entries[id].words[w], entries[id].index[lane]);
              if (entries[id].mask[lane] && entries[id].view[v].status[lane] == STATUS_OK) begin
                add_possible(tuple_of(entries[id].view[v].daddr[lane], 4'(pointer), next.gen));
                want_line(line_of(entries[id].view[v].daddr[lane]), 1);
              end
            end
            entries[id].view[v].owner = 4'(pointer);
            entries[id].view[v].gen   = next.gen;
            entries[id].alive[v]      = 1'b1;
            entries[id].views         = 3'(v + 1);
          end
        end
      end
    end
  endfunction

  function automatic void l2_request();
    longint line;
    line = longint'(l2_req_addr);
    if (trace) begin
      $display("trace %0d l2 request line 0x%012h", cycle, {l2_req_addr, 6'd0});
    end
    if (!line_wanted.exists(line) || line_wanted[line] <= 0) begin
      fail($sformatf("L2 request for line 0x%012h, which no outstanding lookup wants", {l2_req_addr, 6'd0}));
    end
    line_last_request_ps[line] = now_ps();
  endfunction

  // ------------------------------------------------------------ core side
  // A reset shorter than the settling time is modelled in the cycle after
  // rst_n rises, once the transfers that the design still makes at the
  // edges after rst_n falls have been taken.
  always @(negedge clk) begin
    logic reset_now;

    reset_now = 1'b0;
    if (!rst_n) begin
      core_low++;
      if (core_low == CORE_RESET_SETTLE) begin
        reset_now  = 1'b1;
        judge_core = 1'b1;
      end
    end else begin
      reset_now = judge_core && core_low > 0 && core_low < CORE_RESET_SETTLE;
      core_low  = 0;
    end

    if (judge_core) begin
      if (rst_n && mmu_rsp_valid && mmu_rsp_ready) begin
        if (trace) begin
          $display("trace %0d mmu response pointer %0d fault %0d", cycle, mmu_rsp_id, mmu_rsp_fault);
        end
        mmu_response();
      end
      if (trace && l2_fill_valid) begin
        $display("trace %0d l2 fill", cycle);
      end
      if (rst_n && mmu_req_valid && mmu_req_ready) begin
        mmu_request();
      end
      if (rst_n && seq_req_valid && seq_req_ready) begin
        accept();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (desc_ret_valid[lane] && core_low < CORE_RESET_SETTLE) begin
          return_lane(lane);
        end
      end
      if (rst_n && l2_req_valid) begin
        l2_request();
      end
      if (l2_fill_valid) begin
        last_fill_cycle = cycle;
      end
    end
    if (reset_now) begin
      core_reset_model();
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  function automatic logic [31:0] register_value(logic [11:0] addr);
    if (addr >= REG_PTR_BASE && addr < REG_PTR_BASE + 12'd32) begin
      int pointer;
      pointer = int'(addr - REG_PTR_BASE) >> 1;
      if (addr[0] == 1'b0) begin
        return {pointers[pointer].vbase[26:0], 5'd0};
      end
      return {pointers[pointer].state, 2'd0, pointers[pointer].gen, 7'd0, pointers[pointer].vbase[43:27]};
    end
    if (addr >= REG_LAYOUT && addr < REG_LAYOUT + 12'h200) begin
      return addr[0] ? layout[addr[8:1]][63:32] : layout[addr[8:1]][31:0];
    end
    return '0;
  endfunction

  function automatic void commit_pointer(int pointer);
    logic flushed;
    flushed = pending_write[pointer].wrap && pending_write[pointer].next.state == PTR_BOUND;
    pointers[pointer] = pending_write[pointer].next;
    if (pending_write[pointer].wrap) begin
      close_flush_window(flushed);
    end
    pending_write[pointer] = '0;
  endfunction

  // The core side finishes an abandoned access before it takes the next one,
  // so the next acknowledge settles every abandoned write.
  function automatic void settle_abandoned();
    for (int pointer = 0; pointer < 16; pointer++) begin
      if (pending_write[pointer].valid && pending_write[pointer].abandoned) begin
        if (pending_write[pointer].responded) begin
          commit_pointer(pointer);
        end else begin
          if (pending_write[pointer].requested) begin
            fail($sformatf("an access completed while the abandoned write of pointer %0d still waits for its translation",
                           pointer));
          end
          if (pending_write[pointer].wrap) begin
            close_flush_window(1'b0);
          end
          pending_write[pointer] = '0;
        end
      end
    end
    if (layout_pending && layout_abandoned) begin
      layout[layout_pending_index]       = layout_pending_word;
      layout_known[layout_pending_index] = 1'b1;
      layout_pending   = 1'b0;
      layout_abandoned = 1'b0;
    end
    if (clear_abandoned) begin
      close_flush_window(1'b0);
      clear_abandoned = 1'b0;
    end
  endfunction

  // A layout write that a core reset cut leaves one of two words, which the
  // first read that tells them apart settles.
  function automatic void settle_layout(logic [11:0] addr);
    logic [31:0] first;
    logic [31:0] second;
    first  = addr[0] ? layout[addr[8:1]][63:32] : layout[addr[8:1]][31:0];
    second = addr[0] ? layout_other[addr[8:1]][63:32] : layout_other[addr[8:1]][31:0];
    if (reg_rdata != first && reg_rdata != second) begin
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h or 0x%08h after a core reset cut its write",
                     addr, reg_rdata, first, second));
    end else if (first != second) begin
      if (reg_rdata == second) begin
        layout[addr[8:1]] = layout_other[addr[8:1]];
      end
      layout_either[addr[8:1]] = 1'b0;
    end
  endfunction

  function automatic void start_access();
    if (trace) begin
      $display("trace %0d register %s 0x%03h 0x%08h", cycle, reg_we ? "write" : "read", reg_addr, reg_wdata);
    end
    access_active   = 1'b1;
    access_cut      = 1'b0;
    access_write    = reg_we;
    access_addr     = reg_addr;
    access_wdata    = reg_wdata;
    if (!reg_we) begin
      return;
    end
    if (reg_addr == REG_CTRL && reg_wdata[0]) begin
      open_flush_window();
    end
    if (reg_addr >= REG_PTR_BASE && reg_addr < REG_PTR_BASE + 12'd32 && reg_addr[0]) begin
      int pointer;
      pointer = int'(reg_addr - REG_PTR_BASE) >> 1;
      if (pending_write[pointer].valid) begin
        fail($sformatf("bench wrote pointer %0d while its previous write is unsettled", pointer));
      end
      if (pointer_stage_cut) begin
        fail($sformatf("bench wrote the high half of pointer %0d after a core reset cut its low half", pointer));
      end
      pending_write[pointer]          = '0;
      pending_write[pointer].valid    = 1'b1;
      pending_write[pointer].start_ps = request_rise_ps;
      pending_write[pointer].vbase    = {reg_wdata[16:0], pointer_stage};
      pending_write[pointer].wrap     = (pointers[pointer].gen == 4'd15);
      if (pending_write[pointer].wrap) begin
        open_flush_window();
      end
    end
    if (reg_addr >= REG_LAYOUT && reg_addr < REG_LAYOUT + 12'h200 && reg_addr[0]) begin
      if (layout_stage_cut) begin
        fail($sformatf("bench wrote the high half of layout word 0x%03h after a core reset cut its low half", reg_addr));
      end
      layout_pending       = 1'b1;
      layout_redo          = 1'b0;
      layout_abandoned     = 1'b0;
      layout_pending_index = reg_addr[8:1];
      layout_pending_word  = {reg_wdata, layout_stage};
      layout_pending_ps    = request_rise_ps;
    end
  endfunction

  function automatic void complete_access();
    if (trace) begin
      $display("trace %0d register acknowledge 0x%03h", cycle, access_addr);
    end
    settle_abandoned();
    if (access_write) begin
      if (access_addr == REG_CTRL && access_wdata[0]) begin
        close_flush_window(1'b1);
      end else if (access_addr >= REG_PTR_BASE && access_addr < REG_PTR_BASE + 12'd32) begin
        int pointer;
        pointer = int'(access_addr - REG_PTR_BASE) >> 1;
        if (!access_addr[0]) begin
          pointer_stage     = access_wdata[31:5];
          pointer_stage_cut = access_cut;
        end else if (pending_write[pointer].redo && !pending_write[pointer].requested) begin
          pending_write[pointer] = '0;
        end else if (!pending_write[pointer].responded) begin
          fail($sformatf("write of pointer %0d acknowledged before its translation returned", pointer));
          if (pending_write[pointer].wrap) begin
            close_flush_window(1'b0);
          end
          pending_write[pointer] = '0;
        end else begin
          commit_pointer(pointer);
        end
      end else if (access_addr >= REG_LAYOUT && access_addr < REG_LAYOUT + 12'h200) begin
        if (!access_addr[0]) begin
          layout_stage     = access_wdata;
          layout_stage_cut = access_cut;
        end else begin
          layout[layout_pending_index]        = layout_pending_word;
          layout_known[layout_pending_index]  = 1'b1;
          layout_either[layout_pending_index] = layout_redo && layout_redo_word != layout_pending_word;
          layout_other[layout_pending_index]  = layout_redo_word;
          layout_pending = 1'b0;
          layout_redo    = 1'b0;
        end
      end
    end else if (access_cut) begin
      // a read that a core reset cut returns the value from before or after it
    end else if (access_addr >= REG_LAYOUT && access_addr < REG_LAYOUT + 12'h200 &&
                 !layout_known[access_addr[8:1]]) begin
      // a layout word never written since power-on holds whatever the SRAM held
    end else if (access_addr >= REG_LAYOUT && access_addr < REG_LAYOUT + 12'h200 &&
                 layout_either[access_addr[8:1]]) begin
      settle_layout(access_addr);
    end else begin
      logic [31:0] expected;
      expected = register_value(access_addr);
      if (reg_rdata != expected) begin
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", access_addr, reg_rdata, expected));
      end
    end
    access_active = 1'b0;
  endfunction

  // Staging writes need nothing here, because the bench writes both halves
  // again before it relies on them.
  function automatic void abandon_access();
    if (access_write) begin
      if (access_addr == REG_CTRL && access_wdata[0]) begin
        clear_abandoned = 1'b1;
      end else if (access_addr >= REG_PTR_BASE && access_addr < REG_PTR_BASE + 12'd32 && access_addr[0]) begin
        pending_write[int'(access_addr - REG_PTR_BASE) >> 1].abandoned = 1'b1;
      end else if (access_addr >= REG_LAYOUT && access_addr < REG_LAYOUT + 12'h200 && access_addr[0]) begin
        layout_abandoned = 1'b1;
      end
    end
    access_active = 1'b0;
  endfunction

  always @(posedge reg_req) begin
    request_rise_ps = now_ps();
  end

  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low++;
      if (reg_low == REG_RESET_SETTLE) begin
        judge_reg = 1'b1;
      end
      if (access_active) begin
        abandon_access();
      end
    end else begin
      reg_low = 0;
      if (judge_reg && judge_core) begin
        if (!access_active && reg_req && !request_seen) begin
          start_access();
        end
        if (access_active && reg_ack && !ack_seen) begin
          complete_access();
        end
      end
    end
    request_seen = reg_req;
    ack_seen     = reg_ack;
  end

  // ==========================================================================
  // Queries for the tests
  // ==========================================================================
  function automatic int outstanding();
    return outstanding_count;
  endfunction

  function automatic int outstanding_for(int bind_point, int set, int binding);
    return word_outstanding[{1'(bind_point), 3'(set), 4'(binding)}];
  endfunction

  function automatic void report_outstanding();
    for (int id = 0; id < 64; id++) begin
      if (entries[id].busy) begin
        $display("  outstanding id %0d accepted in cycle %0d, lanes %b of %b, word %0d",
                 id, entries[id].accept_cycle, entries[id].pending, entries[id].mask,
                 entries[id].word_index);
      end
    end
  endfunction

  function automatic pointer_t pointer_state(int pointer);
    return pointers[pointer];
  endfunction

  function automatic int lane_latency(int tag, int lane);
    if (!tag_latency.exists(tag)) begin
      return -1;
    end
    return int'(tag_latency[tag][lane]);
  endfunction

  function automatic longint lane_return(int tag, int lane);
    return tag_return.exists(4 * tag + lane) ? tag_return[4 * tag + lane] : -1;
  endfunction

endmodule
