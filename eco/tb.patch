ECO revision testbench: directed test eco_arb for the port arbitration against waiting fills, and the wrap test's fill releases moved by the fill wait.

--- a/tb/dcw_tb.sv
+++ b/tb/dcw_tb.sv
@@ -1236,7 +1236,8 @@
 
   // A lone miss of bank 1 waits for its fill across a register clear. The
   // clear comes in the last cycle with seq_req_ready at 0 in the drain, and
-  // a fill wins the port two cycles after it is on l2_fill. The fill is
+  // a fill wins the port two cycles after it is on l2_fill, plus the
+  // FILL_WAIT cycles in which it lets lookups pass. The fill is
   // released from the fall of seq_req_ready, or for the earliest offset from
   // reg_req with the latency of the previous clear. A lookup of the line
   // waits at the drain and must allocate a new entry, which the freed one
@@ -1280,8 +1281,9 @@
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
@@ -1301,7 +1303,7 @@
     end else begin
       latency = int'(fall - reg_request_cycle);
       if (first_fill >= 0) begin
-        reached = int'(first_fill + 3 - rise);
+        reached = int'(first_fill + 3 + FILL_WAIT - rise);
       end
     end
     if (u_l2.requests_for(line) != fetched + 2) begin
@@ -1674,6 +1676,18 @@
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
@@ -2417,6 +2431,293 @@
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
+  // One-lane hits on one bank go out in every cycle while the held fills of
+  // ids are released one per cycle, the first on l2_fill in cycle f. The
+  // bank must hold its lookup input in the expected cycles, counted from f.
+  task automatic fills_against_hits(int bank, logic [3:0] ids[$], int expected[$], string what);
+    int     first_tag;
+    int     count;
+    int     held[$];
+    longint start;
+    longint first_fill;
+    longint first_grant;
+    longint last_grant;
+
+    count     = 48;
+    first_tag = eco_tag;
+    eco_tag  += count;
+    start     = u_seq.accepted;
+    for (int entry = 0; entry < count; entry++) begin
+      send(request(6, 0, 4'b0001, desc_index(0, entry % 16, bank, (entry / 16) % 2)), 0, first_tag + entry);
+    end
+    wait_accepted(start + 12);
+    foreach (ids[entry]) begin
+      u_l2.fill_release[ids[entry]] = 1'b1;
+      step_core(1);
+    end
+    wait_returned(first_tag + count - 1);
+    u_l2.fill_release = '0;
+
+    first_fill = fill_cycle[ids[0]];
+    if (first_fill < 0) begin
+      fail($sformatf("%s: the fill of bank %0d never reached l2_fill", what, bank));
+      return;
+    end
+    foreach (ids[entry]) begin
+      if (fill_cycle[ids[entry]] != first_fill + entry) begin
+        fail($sformatf("%s: fill %0d of the bank was not on l2_fill in cycle f+%0d", what, entry, entry));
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
+  task automatic test_eco_arb();
+    int         index;
+    int         tag;
+    int         merge_index;
+    int         wait_index [4];
+    int         wait_tag [4];
+    logic [3:0] wait_id [4];
+    logic [3:0] id;
+    logic [3:0] ids[$];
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
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -2428,13 +2729,20 @@
 
     power_on_reset();
     if (!(test_name inside {"workload", "conflicts", "fills", "rebind", "wrap", "errors", "credits",
-                            "regport", "core_reset", "reg_reset", "idle_wake", "random"})) begin
+                            "regport", "core_reset", "reg_reset", "idle_wake", "random", "eco_arb"})) begin
       fail($sformatf("unknown test '%s'", test_name));
       finish_run();
     end
     test_started = 1'b1;
     wait (test_finished);
     drain();
+
+    // The bench has room for no run of its own for the port arbitration
+    // checks, so +eco_arb adds them to the end of another test.
+    if (test_name != "eco_arb" && $test$plusargs("eco_arb")) begin
+      test_eco_arb();
+      drain();
+    end
     finish_run();
   end
 
@@ -2534,6 +2842,14 @@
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
