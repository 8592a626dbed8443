ECO revision testbench: directed test eco_arb for the port arbitration against waiting fills, and the wrap test's fill releases moved by the fill wait.

--- a/tb/dcw_tb.sv
+++ b/tb/dcw_tb.sv
@@ -1285,7 +1285,8 @@
 
   // A lone miss of bank 1 waits for its fill across a register clear. The
   // clear comes in the last cycle with seq_req_ready at 0 in the drain, and
-  // a fill wins the port two cycles after it is on l2_fill. The fill is
+  // a fill wins the port two cycles after it is on l2_fill, plus the
+  // FILL_WAIT cycles in which it lets lookups pass. The fill is
   // released from the fall of seq_req_ready, or for the earliest offset from
   // reg_req with the latency of the previous clear. A lookup of the line
   // waits at the drain and must allocate a new entry, which the freed one
@@ -1329,8 +1330,9 @@
             rise = cycle;
           end
           if (released < 0 &&
-              ((target >= -2 && fall >= 0 && cycle >= fall + 2 + target) ||
-               (target < -2 && reg_request_cycle >= 0 && cycle >= reg_request_cycle + latency + 2 + target))) begin
+              ((target - FILL_WAIT >= -2 && fall >= 0 && cycle >= fall + 2 + target - FILL_WAIT) ||
+               (target - FILL_WAIT < -2 && reg_request_cycle >= 0 &&
+                cycle >= reg_request_cycle + latency + 2 + target - FILL_WAIT))) begin
             u_l2.fill_release[fill_id] = 1'b1;
             released = cycle;
           end
@@ -1350,7 +1352,7 @@
     end else begin
       latency = int'(fall - reg_request_cycle);
       if (first_fill >= 0) begin
-        reached = int'(first_fill + 3 - rise);
+        reached = int'(first_fill + 3 + FILL_WAIT - rise);
       end
     end
     if (u_l2.requests_for(line) != fetched + 2) begin
@@ -1723,6 +1725,18 @@
     end
   endtask
 
+  task automatic wait_returned_lane(int tag, int lane, int limit = 2000);
+    int waited;
+    waited = 0;
+    while (u_score.lane_latency(tag, lane) < 0 && waited < limit) begin
+      step_core(1);
+      waited++;
+    end
+    if (waited >= limit) begin
+      fail($sformatf("lane %0d of the lookup with tag %0d did not return within %0d cycles", lane, tag, limit));
+    end
+  endtask
+
   // Each bank sends its misses to L2 in allocation order. With no credit
   // left, the entries of one bank are freed one at a time and allocated
   // again, so that the allocation order differs from the entry numbers.
@@ -2886,6 +2900,595 @@
   endtask
 
   // ==========================================================================
+  // 13  Port arbitration against waiting fills
+  // ==========================================================================
+  int eco_tag  = 3000;
+  int eco_line = 0;
+
+  // Each miss line is used once, so that every lookup of it must miss.
+  function automatic int fresh_miss(int bank);
+    int index;
+    index = desc_index(1 + eco_line / 16, 16 + eco_line % 16, bank, 0);
+    eco_line++;
+    return index;
+  endfunction
+
+  function automatic logic [3:0] request_id_of(int index);
+    logic [44:0] line;
+    line = line_of(desc_daddr(6, 0, index));
+    for (int slot = u_l2.request_ids.size() - 1; slot >= 0; slot--) begin
+      if (u_l2.request_lines[slot] == line) begin
+        return u_l2.request_ids[slot];
+      end
+    end
+    fail($sformatf("no L2 request for the line of index %0d", index));
+    return 4'd0;
+  endfunction
+
+  // A lone miss on lane 1 whose fill is held, with its L2 request id.
+  task automatic held_miss(int bank, output int index, output logic [3:0] id, output int tag);
+    longint requests_before;
+    index           = fresh_miss(bank);
+    tag             = eco_tag++;
+    requests_before = u_l2.requests;
+    send(request(6, 0, 4'b0010, 0, index), 0, tag);
+    wait_l2_requests(requests_before + 1, 300);
+    id = request_id_of(index);
+    fill_cycle[id] = -1;
+  endtask
+
+  // Cycles without a grant between the first and the last grant of a
+  // stream of one-lane hits on lane 0, counted from cycle origin. The
+  // stream offers its bank a lookup in every cycle, so these are exactly the
+  // cycles in which the bank held its lookup input.
+  task automatic held_cycles(int first_tag, int count, longint origin, ref int held[$],
+                             output longint first_grant, output longint last_grant);
+    longint previous;
+    held.delete();
+    previous    = -1;
+    first_grant = -1;
+    last_grant  = -1;
+    for (int entry = 0; entry < count; entry++) begin
+      longint granted;
+      if (u_score.lane_return(first_tag + entry, 0) < 0) begin
+        fail($sformatf("hit with tag %0d never returned", first_tag + entry));
+        continue;
+      end
+      granted = u_score.lane_return(first_tag + entry, 0) - GRANT_TO_RETURN;
+      if (previous >= 0) begin
+        for (longint idle = previous + 1; idle < granted; idle++) begin
+          held.push_back(int'(idle - origin));
+        end
+      end else begin
+        first_grant = granted - origin;
+      end
+      previous = granted;
+    end
+    last_grant = previous - origin;
+  endtask
+
+  function automatic logic same_cycles(int first[$], int second[$]);
+    if (first.size() != second.size()) begin
+      return 1'b0;
+    end
+    foreach (first[entry]) begin
+      if (first[entry] != second[entry]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic string cycle_list(int cycles[$]);
+    string text;
+    text = "";
+    foreach (cycles[entry]) begin
+      text = {text, $sformatf(" f+%0d", cycles[entry])};
+    end
+    return (cycles.size() == 0) ? " none" : text;
+  endfunction
+
+  // stream of the last fills_against_hits
+  localparam int STREAM_COUNT = 48;
+  int     stream_tag  = 0;
+  longint stream_fill = -1;
+
+  // One-lane hits on one bank go out in every cycle while the held fills of
+  // ids are released, fill k offsets[k] cycles after the first, which is on
+  // l2_fill in cycle f. The bank must hold its lookup input in the expected
+  // cycles, counted from f.
+  task automatic spaced_fills_against_hits(int bank, logic [3:0] ids[$], int offsets[$], int expected[$],
+                                           string what);
+    int     first_tag;
+    int     count;
+    int     released;
+    int     held[$];
+    longint start;
+    longint first_fill;
+    longint first_grant;
+    longint last_grant;
+
+    count       = STREAM_COUNT;
+    first_tag   = eco_tag;
+    eco_tag    += count;
+    stream_tag  = first_tag;
+    stream_fill = -1;
+    start       = u_seq.accepted;
+    for (int entry = 0; entry < count; entry++) begin
+      send(request(6, 0, 4'b0001, desc_index(0, entry % 16, bank, (entry / 16) % 2)), 0, first_tag + entry);
+    end
+    wait_accepted(start + 12);
+    released = 0;
+    for (int step = 0; released < ids.size(); step++) begin
+      if (offsets[released] == step) begin
+        u_l2.fill_release[ids[released]] = 1'b1;
+        released++;
+      end
+      step_core(1);
+    end
+    wait_returned(first_tag + count - 1);
+    u_l2.fill_release = '0;
+
+    first_fill  = fill_cycle[ids[0]];
+    stream_fill = first_fill;
+    if (first_fill < 0) begin
+      fail($sformatf("%s: the fill of bank %0d never reached l2_fill", what, bank));
+      return;
+    end
+    foreach (ids[entry]) begin
+      if (fill_cycle[ids[entry]] != first_fill + offsets[entry]) begin
+        fail($sformatf("%s: fill %0d of the bank was not on l2_fill in cycle f+%0d", what, entry, offsets[entry]));
+      end
+    end
+    held_cycles(first_tag, count, first_fill, held, first_grant, last_grant);
+    $display("eco_arb: %s, bank %0d held its input in%s", what, bank, cycle_list(held));
+    if (first_grant >= FILL_HOLD_START || last_grant <= expected[expected.size() - 1]) begin
+      fail($sformatf("%s: the hits of bank %0d were granted from f+%0d to f+%0d, which does not cover the fill",
+                     what, bank, first_grant, last_grant));
+    end else if (!same_cycles(held, expected)) begin
+      fail($sformatf("%s: bank %0d held its lookup input in%s, expected%s",
+                     what, bank, cycle_list(held), cycle_list(expected)));
+    end
+  endtask
+
+  // fills released one per cycle
+  task automatic fills_against_hits(int bank, logic [3:0] ids[$], int expected[$], string what);
+    int offsets[$];
+    foreach (ids[entry]) begin
+      offsets.push_back(entry);
+    end
+    spaced_fills_against_hits(bank, ids, offsets, expected, what);
+  endtask
+
+  // Latency of the hit of the last stream that was accepted in cycle f +
+  // offset, or -1.
+  function automatic int stream_latency(int offset);
+    for (int entry = 0; entry < STREAM_COUNT; entry++) begin
+      int     latency;
+      longint accepted_cycle;
+      latency = u_score.lane_latency(stream_tag + entry, 0);
+      accepted_cycle = u_score.lane_return(stream_tag + entry, 0) - latency;
+      if (latency >= 0 && accepted_cycle == stream_fill + offset) begin
+        return latency;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The filled line is looked up on lane 2 by the stream entries granted in
+  // f+5 and f+6, which read the tags before the tag write in f+8 and merge,
+  // and on lane 3 by those granted in f+9 and f+10, which hit. The stream
+  // ends there, so the merged lookups are answered in the first cycles in
+  // which the bank shows no hit, after the miss itself in f+14.
+  task automatic lookups_around_fill(int bank);
+    int         index;
+    int         tag;
+    int         first_tag;
+    int         lookup_tag;
+    int         lookup_lane [4];
+    int         lookup_grant [4];
+    int         lookup_return [4];
+    logic [3:0] id;
+    longint     anchor;
+    longint     fill;
+
+    lookup_lane   = '{2, 2, 3, 3};
+    lookup_grant  = '{5, 6, 9, 10};
+    lookup_return = '{17, 18, 15, 16};
+
+    held_miss(bank, index, id, tag);
+    first_tag  = eco_tag;
+    lookup_tag = eco_tag + 12;
+    eco_tag   += 16;
+    for (int entry = 0; entry < 12; entry++) begin
+      send(request(6, 0, 4'b0001, desc_index(0, entry, bank, entry % 2)), 0, first_tag + entry);
+    end
+    send(request(6, 0, 4'b0100, 0, 0, index | 1), 0, lookup_tag);
+    send(request(6, 0, 4'b0100, 0, 0, index), 0, lookup_tag + 1);
+    send(request(6, 0, 4'b1000, 0, 0, 0, index | 1), 0, lookup_tag + 2);
+    send(request(6, 0, 4'b1000, 0, 0, 0, index), 0, lookup_tag + 3);
+
+    // fill in the cycle after the last hit is accepted
+    anchor = -1;
+    while (anchor < 0) begin
+      @(negedge clk);
+      if (seq_req_valid && seq_req_ready && seq_item.tag == first_tag + 11) begin
+        anchor = cycle;
+      end
+    end
+    step_core(1);
+    u_l2.fill_release[id] = 1'b1;
+    drain();
+    u_l2.fill_release = '0;
+
+    fill = fill_cycle[id];
+    if (fill != anchor + 1) begin
+      fail($sformatf("bench: the fill of bank %0d was on l2_fill in cycle %0d, not in cycle %0d", bank, fill,
+                     anchor + 1));
+      return;
+    end
+    for (int entry = 0; entry < 4; entry++) begin
+      longint accepted_cycle;
+      accepted_cycle = u_score.lane_return(lookup_tag + entry, lookup_lane[entry]) -
+                       u_score.lane_latency(lookup_tag + entry, lookup_lane[entry]);
+      if (accepted_cycle != fill + entry) begin
+        fail($sformatf("bench: lookup %0d of the filled line was accepted in f+%0d, not in f+%0d", entry,
+                       accepted_cycle - fill, entry));
+      end
+    end
+    $display("eco_arb: filled line of bank %0d, miss answered in f+%0d, lookups granted in f+5 f+6 f+9 f+10 returned in f+%0d f+%0d f+%0d f+%0d",
+             bank, u_score.lane_return(tag, 1) - fill,
+             u_score.lane_return(lookup_tag, 2) - fill, u_score.lane_return(lookup_tag + 1, 2) - fill,
+             u_score.lane_return(lookup_tag + 2, 3) - fill, u_score.lane_return(lookup_tag + 3, 3) - fill);
+    if (u_score.lane_return(tag, 1) - fill != FILL_ANSWER + FILL_WAIT) begin
+      fail($sformatf("filled line: the miss of bank %0d was answered in f+%0d, expected f+%0d", bank,
+                     u_score.lane_return(tag, 1) - fill, FILL_ANSWER + FILL_WAIT));
+    end
+    for (int entry = 0; entry < 4; entry++) begin
+      longint returned;
+      returned = u_score.lane_return(lookup_tag + entry, lookup_lane[entry]) - fill;
+      if (returned != lookup_return[entry]) begin
+        fail($sformatf("filled line: the lookup of bank %0d granted in f+%0d returned in f+%0d, expected f+%0d as %s",
+                       bank, lookup_grant[entry], returned, lookup_return[entry],
+                       (lookup_return[entry] == lookup_grant[entry] + GRANT_TO_RETURN) ? "a hit" : "a merged answer"));
+      end
+    end
+  endtask
+
+  // A lone fill after a long idle, with every root gate closed, still wins
+  // after its four cycles. On a netlist whose age flops sit behind a clock
+  // gate that stays closed while the fill waits, the fill never wins and
+  // its lookup never returns.
+  task automatic lone_fill_after_idle();
+    int         index;
+    int         tag;
+    logic [3:0] id;
+
+    for (int bank = 0; bank < 4; bank++) begin
+      held_miss(bank, index, id, tag);
+      step_core(1500);
+      u_l2.fill_release[id] = 1'b1;
+      wait_returned_lane(tag, 1);
+      u_l2.fill_release = '0;
+      $display("eco_arb: lone fill of bank %0d after 1500 idle cycles answered in f+%0d", bank,
+               u_score.lane_return(tag, 1) - fill_cycle[id]);
+      if (u_score.lane_return(tag, 1) - fill_cycle[id] != FILL_ANSWER + FILL_WAIT) begin
+        fail($sformatf("lone fill of bank %0d after 1500 idle cycles answered in f+%0d, expected f+%0d", bank,
+                       u_score.lane_return(tag, 1) - fill_cycle[id], FILL_ANSWER + FILL_WAIT));
+      end
+    end
+  endtask
+
+  // A register clear reaches the banks in the last cycle with seq_req_ready
+  // at 0, while the fill of a lone miss of bank 1 waits for the port,
+  // wait_cycles after the arbiter first saw it in f+2. The fill takes no
+  // slots and installs nothing, and its entry answers from the line flops,
+  // on desc_ret three cycles after the clear. A lookup of the line that
+  // waits at the drain must fetch it again. The fill is released from
+  // reg_req with the register latency and drain length of the clear before.
+  task automatic clear_while_fill_waits(int wait_cycles, inout int latency, inout int drain_cycles,
+                                        output int reached);
+    int          index;
+    int          tag;
+    int          after_tag;
+    int          waited;
+    logic [3:0]  id;
+    logic [44:0] line;
+    longint      fall;
+    longint      rise;
+    longint      released;
+    longint      first_fill;
+    longint      clear;
+
+    held_miss(1, index, id, tag);
+    line      = line_of(desc_daddr(6, 0, index));
+    after_tag = eco_tag++;
+    step_core(20);
+
+    fall              = -1;
+    rise              = -1;
+    released          = -1;
+    waited            = 0;
+    reg_request_cycle = -1;
+    fork
+      reg_write(REG_CTRL, 32'd1);
+      begin
+        while (rise < 0 && waited < 3000) begin
+          if (fall < 0 && reg_request_cycle >= 0 && !seq_req_ready) begin
+            fall = cycle;
+            send(request(6, 0, 4'b0100, 0, 0, index), 0, after_tag);
+          end else if (fall >= 0 && seq_req_ready) begin
+            rise = cycle;
+          end
+          if (released < 0 && reg_request_cycle >= 0 &&
+              cycle >= reg_request_cycle + latency + drain_cycles - 3 - wait_cycles) begin
+            u_l2.fill_release[id] = 1'b1;
+            released = cycle;
+          end
+          step_core(1);
+          waited++;
+        end
+        first_fill            = fill_cycle[id];
+        u_l2.fill_release[id] = 1'b0;
+      end
+    join
+    u_l2.fill_hold = 1'b0;
+    drain();
+    u_l2.fill_hold    = 1'b1;
+    u_l2.fill_release = '0;
+
+    reached = -100;
+    if (fall < 0 || rise < 0) begin
+      fail("clear while a fill waits: seq_req_ready showed no drain");
+      return;
+    end
+    latency      = int'(fall - reg_request_cycle);
+    drain_cycles = int'(rise - fall);
+    clear        = rise - 1;
+    if (first_fill >= 0) begin
+      reached = int'(clear - first_fill - 2);
+    end
+    $display("eco_arb: clear %0d cycles after the fill reached the arbiter, answered %0d cycles after the clear",
+             reached, u_score.lane_return(tag, 1) - clear);
+    if (u_l2.requests_for(line) != 2) begin
+      fail($sformatf("clear %0d cycles after the fill reached the arbiter: line fetched %0d times, expected twice",
+                     reached, u_l2.requests_for(line)));
+    end
+    if (reached >= 0 && reached < FILL_WAIT && u_score.lane_return(tag, 1) != clear + 3) begin
+      fail($sformatf("clear %0d cycles after the fill reached the arbiter: the miss was answered %0d cycles after the clear, expected 3",
+                     reached, u_score.lane_return(tag, 1) - clear));
+    end
+
+    // the entry allocated after the clear installs the line
+    send(request(6, 0, 4'b0001, index));
+    drain();
+    if (u_l2.requests_for(line) != 2) begin
+      fail($sformatf("clear %0d cycles after the fill reached the arbiter: the line missed after its new fill",
+                     reached));
+    end
+  endtask
+
+  task automatic test_eco_arb();
+    int         index;
+    int         tag;
+    int         merge_index;
+    int         wait_index [4];
+    int         wait_tag [4];
+    logic [3:0] wait_id [4];
+    logic [3:0] id;
+    logic [3:0] ids[$];
+    int         expected[$];
+    longint     start;
+    longint     accepted_at;
+    longint     requests_before;
+
+    u_seq.bubble_permille     = 0;
+    u_l2.fill_delay_min       = 0;
+    u_l2.fill_delay_max       = 0;
+    u_l2.credit_delay_min     = 1;
+    u_l2.credit_delay_max     = 8;
+    u_l2.long_credit_permille = 0;
+    u_l2.fill_hold            = 1'b0;
+    u_l2.credit_hold          = 1'b0;
+    bind_pointer(6, base_of(6, 0));
+    write_layout(0, 6, 0, DESC_WORD);
+    warm(6, 0, 0, 0, 15);
+    settle_l2();
+
+    // hit latency with no fill in flight
+    u_score.exact_mode    = 1'b1;
+    u_score.nostall_max   = 0;
+    u_score.nostall_count = 0;
+    for (int entry = 0; entry < 64; entry++) begin
+      send(spread(6, 0, 0, entry % 16, (entry / 16) % 2, entry % 4));
+    end
+    drain();
+    u_score.exact_mode = 1'b0;
+    $display("eco_arb: %0d hits without a stall, largest latency %0d cycles", u_score.nostall_count,
+             u_score.nostall_max);
+    if (u_score.nostall_count == 0 || u_score.nostall_max != HIT_LATENCY) begin
+      fail($sformatf("hit latency without a stall is %0d cycles, expected %0d", u_score.nostall_max, HIT_LATENCY));
+    end
+
+    // Lookups win over a fill that has waited fewer than four cycles, and
+    // the fill takes its two slots when it has waited four.
+    u_l2.fill_hold    = 1'b1;
+    u_l2.fill_release = '0;
+    for (int bank = 0; bank < 4; bank++) begin
+      held_miss(bank, index, id, tag);
+      ids = '{id};
+      fills_against_hits(bank, ids, '{FILL_HOLD_START + FILL_WAIT, FILL_HOLD_START + FILL_WAIT + 1},
+                         "one fill with a free entry");
+      wait_returned_lane(tag, 1);
+
+      // The hit accepted in f+1 is offered in f+6, the last free cycle, and
+      // the one accepted in f+2 waits through both held cycles.
+      if (stream_latency(1) != HIT_LATENCY || stream_latency(2) != HIT_LATENCY + FILL_STALL_MAX) begin
+        fail($sformatf("one fill with a free entry: bank %0d returned the hits accepted in f+1 and f+2 after %0d and %0d cycles, expected %0d and %0d",
+                       bank, stream_latency(1), stream_latency(2), HIT_LATENCY, HIT_LATENCY + FILL_STALL_MAX));
+      end
+    end
+
+    // A fill with no lookup traffic also waits four cycles, so its answer
+    // comes four cycles after the earliest of the base timing.
+    held_miss(0, index, id, tag);
+    step_core(20);
+    u_l2.fill_release[id] = 1'b1;
+    wait_returned_lane(tag, 1);
+    u_l2.fill_release = '0;
+    $display("eco_arb: a lone fill answered %0d cycles after l2_fill",
+             u_score.lane_return(tag, 1) - fill_cycle[id]);
+    if (u_score.lane_return(tag, 1) - fill_cycle[id] != FILL_ANSWER + FILL_WAIT) begin
+      fail($sformatf("a lone fill answered %0d cycles after l2_fill, expected %0d",
+                     u_score.lane_return(tag, 1) - fill_cycle[id], FILL_ANSWER + FILL_WAIT));
+    end
+
+    // lookups of the line while its fill waits merge into its entry
+    held_miss(0, merge_index, id, tag);
+    requests_before = u_l2.requests;
+    start           = u_seq.accepted;
+    for (int entry = 0; entry < 3; entry++) begin
+      send(request(6, 0, 4'b0010, 0, merge_index | (entry % 2)));
+    end
+    wait_accepted(start + 1);
+    step_core(1);
+    u_l2.fill_release[id] = 1'b1;
+    drain();
+    u_l2.fill_release = '0;
+    if (u_l2.requests != requests_before ||
+        u_l2.requests_for(line_of(desc_daddr(6, 0, merge_index))) != 1) begin
+      fail("lookups to a line whose fill waits for the port fetched it again");
+    end
+
+    // Three entries wait, and the fourth is allocated in S8 in the cycle in
+    // which the first fill reaches the arbiter. No entry is then left, so
+    // the fill wins at once.
+    settle_l2();
+    for (int entry = 0; entry < 3; entry++) begin
+      held_miss(0, wait_index[entry], wait_id[entry], wait_tag[entry]);
+    end
+    wait_index[3] = fresh_miss(0);
+    wait_tag[3]   = eco_tag++;
+    tag           = eco_tag;
+    eco_tag      += 48;
+    requests_before = u_l2.requests;
+    send(request(6, 0, 4'b0010, 0, wait_index[3]), 0, wait_tag[3]);
+    for (int entry = 0; entry < 48; entry++) begin
+      send(request(6, 0, 4'b0001, desc_index(0, entry % 16, 0, (entry / 16) % 2)), 0, tag + entry);
+    end
+    accepted_at = -1;
+    while (accepted_at < 0) begin
+      @(negedge clk);
+      if (seq_req_valid && seq_req_ready && seq_item.tag == wait_tag[3]) begin
+        accepted_at = cycle;
+      end
+    end
+    while (cycle < accepted_at + 8 - 2) begin
+      step_core(1);
+    end
+    u_l2.fill_release[wait_id[0]] = 1'b1;
+    wait_returned(tag + 47);
+    u_l2.fill_release = '0;
+    if (fill_cycle[wait_id[0]] + 2 != accepted_at + 8) begin
+      fail($sformatf("bench: the fill reached the bank in cycle %0d, not with the allocation in cycle %0d",
+                     fill_cycle[wait_id[0]] + 2, accepted_at + 8));
+    end else begin
+      int     held[$];
+      int     expected[$];
+      longint first_grant;
+      longint last_grant;
+      expected = '{FILL_HOLD_START, FILL_HOLD_START + 1};
+      held_cycles(tag, 48, fill_cycle[wait_id[0]], held, first_grant, last_grant);
+      $display("eco_arb: fill as the last entry is allocated, bank 0 held its input in%s", cycle_list(held));
+      if (!same_cycles(held, expected)) begin
+        fail($sformatf("fill as the last entry is allocated: bank 0 held its lookup input in%s, expected%s",
+                       cycle_list(held), cycle_list(expected)));
+      end
+    end
+    wait_returned_lane(wait_tag[0], 1);
+    wait_l2_requests(requests_before + 1, 300);
+    wait_id[3] = request_id_of(wait_index[3]);
+
+    // With every entry in use a fill wins at once.
+    held_miss(0, index, id, tag);
+    ids = '{wait_id[1]};
+    fills_against_hits(0, ids, '{FILL_HOLD_START, FILL_HOLD_START + 1}, "one fill with no free entry");
+    wait_returned_lane(wait_tag[1], 1);
+
+    // With an entry free again, two fills back to back each wait four
+    // cycles, the second counted from the end of the first one's slots.
+    ids = '{wait_id[2], wait_id[3]};
+    fills_against_hits(0, ids, '{FILL_HOLD_START + FILL_WAIT, FILL_HOLD_START + FILL_WAIT + 1,
+                                 FILL_HOLD_START + 2 * FILL_WAIT + FILL_STALL_MAX,
+                                 FILL_HOLD_START + 2 * FILL_WAIT + FILL_STALL_MAX + 1},
+                       "two fills back to back with a free entry");
+    u_l2.fill_hold = 1'b0;
+    drain();
+    settle_l2();
+
+    // Three fills back to back: each counts its four cycles from the end of
+    // the slots of the fill ahead of it, so fill n wins in f+6n.
+    u_l2.fill_hold = 1'b1;
+    for (int entry = 0; entry < 3; entry++) begin
+      held_miss(0, wait_index[entry], wait_id[entry], wait_tag[entry]);
+    end
+    ids = '{wait_id[0], wait_id[1], wait_id[2]};
+    expected.delete();
+    for (int fill = 0; fill < 3; fill++) begin
+      expected.push_back(FILL_HOLD_START + (fill + 1) * FILL_WAIT + fill * FILL_STALL_MAX);
+      expected.push_back(FILL_HOLD_START + (fill + 1) * FILL_WAIT + fill * FILL_STALL_MAX + 1);
+    end
+    fills_against_hits(0, ids, expected, "three fills back to back with a free entry");
+    for (int entry = 0; entry < 3; entry++) begin
+      wait_returned_lane(wait_tag[entry], 1);
+    end
+
+    // Every entry is busy, so the first fill wins at once. Its only answer
+    // moves into the empty answer register in f+8, the cycle in which the
+    // arbiter first sees the second fill. That entry is free after the
+    // cycle, so the second fill waits its four cycles.
+    for (int entry = 0; entry < 4; entry++) begin
+      held_miss(0, wait_index[entry], wait_id[entry], wait_tag[entry]);
+    end
+    ids = '{wait_id[0], wait_id[1]};
+    spaced_fills_against_hits(0, ids, '{0, 6},
+                              '{FILL_HOLD_START, FILL_HOLD_START + 1, 6 + FILL_HOLD_START + FILL_WAIT,
+                                6 + FILL_HOLD_START + FILL_WAIT + 1},
+                              "an entry freed in the cycle in which the second fill arrives");
+    u_l2.fill_release[wait_id[2]] = 1'b1;
+    u_l2.fill_release[wait_id[3]] = 1'b1;
+    for (int entry = 0; entry < 4; entry++) begin
+      wait_returned_lane(wait_tag[entry], 1);
+    end
+    u_l2.fill_release = '0;
+
+    lookups_around_fill(3);
+    lone_fill_after_idle();
+
+    // a register clear in each cycle of the wait
+    begin
+      int latency;
+      int drain_cycles;
+
+      latency      = 4;
+      drain_cycles = 4;
+      for (int wait_cycles = 0; wait_cycles < FILL_WAIT; wait_cycles++) begin
+        int reached;
+        reached = -100;
+        for (int attempt = 0; attempt < 4 && reached != wait_cycles; attempt++) begin
+          clear_while_fill_waits(wait_cycles, latency, drain_cycles, reached);
+        end
+        if (reached != wait_cycles) begin
+          fail($sformatf("clear while a fill waits: no clear came %0d cycles after the fill reached the arbiter",
+                         wait_cycles));
+        end
+      end
+    end
+    u_l2.fill_hold = 1'b0;
+    drain();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -2898,7 +3501,7 @@
     power_on_reset();
     if (!(test_name inside {"workload", "conflicts", "fills", "rebind", "wrap", "errors", "credits",
                             "regport", "core_reset", "reg_reset", "idle_wake", "random", "layout_order",
-                            "reset_regport"})) begin
+                            "reset_regport", "eco_arb"})) begin
       fail($sformatf("unknown test '%s'", test_name));
       finish_run();
     end
@@ -2916,6 +3519,13 @@
       test_reset_regport();
       drain();
     end
+
+    // The bench has room for no run of its own for the port arbitration
+    // checks, so +eco_arb adds them to the end of another test.
+    if (test_name != "eco_arb" && $test$plusargs("eco_arb")) begin
+      test_eco_arb();
+      drain();
+    end
     finish_run();
   end
 
@@ -3031,6 +3641,14 @@
       test_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "eco_arb") begin
+      test_eco_arb();
+      test_finished = 1'b1;
+    end
+  end
 
   initial begin
     int limit_us;
--- a/tb/dcw_tb_pkg.sv
+++ b/tb/dcw_tb_pkg.sv
@@ -12,6 +12,9 @@
   localparam int GRANT_TO_RETURN   = 6;   // S5 grant to desc_ret
   localparam int FIRST_GRANT       = 5;   // acceptance to the earliest S5 cycle
   localparam int FILL_STALL_MAX    = 2;   // input slots that one fill takes
+  localparam int FILL_HOLD_START   = 3;   // l2_fill to the first held input cycle
+  localparam int FILL_WAIT         = 4;   // cycles a fill lets lookups pass
+  localparam int FILL_ANSWER       = 10;  // l2_fill to the first answer, no wait
   localparam int ANSWER_WAIT_MAX   = 250; // three merged misses among full hit lanes
   localparam int CORE_RESET_SETTLE = 6;   // clk cycles before outputs must show reset
   localparam int REG_RESET_SETTLE  = 3;   // clk_reg cycles likewise
