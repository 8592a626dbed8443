Metal ECO revision testbench: eco_arb checks the eight-cycle fill hold, with register clears in each of its eight waiting cycles.

--- a/tb/dcw_tb.sv
+++ b/tb/dcw_tb.sv
@@ -2607,10 +2607,10 @@
   endfunction
 
   // The filled line is looked up on lane 2 by the stream entries granted in
-  // f+5 and f+6, which read the tags before the tag write in f+8 and merge,
-  // and on lane 3 by those granted in f+9 and f+10, which hit. The stream
-  // ends there, so the merged lookups are answered in the first cycles in
-  // which the bank shows no hit, after the miss itself in f+14.
+  // f+9 and f+10, which read the tags before the tag write in f+12 and
+  // merge, and on lane 3 by those granted in f+13 and f+14, which hit. The
+  // stream ends there, so the merged lookups are answered in the first
+  // cycles in which the bank shows no hit, after the miss itself in f+18.
   task automatic lookups_around_fill(int bank);
     int         index;
     int         tag;
@@ -2624,8 +2624,8 @@
     longint     fill;
 
     lookup_lane   = '{2, 2, 3, 3};
-    lookup_grant  = '{5, 6, 9, 10};
-    lookup_return = '{17, 18, 15, 16};
+    lookup_grant  = '{9, 10, 13, 14};
+    lookup_return = '{21, 22, 19, 20};
 
     held_miss(bank, index, id, tag);
     first_tag  = eco_tag;
@@ -2639,11 +2639,12 @@
     send(request(6, 0, 4'b1000, 0, 0, 0, index | 1), 0, lookup_tag + 2);
     send(request(6, 0, 4'b1000, 0, 0, 0, index), 0, lookup_tag + 3);
 
-    // fill in the cycle after the last hit is accepted
+    // The fill comes four cycles before the first lookup of the line is
+    // accepted, so that lookup is offered in f+9.
     anchor = -1;
     while (anchor < 0) begin
       @(negedge clk);
-      if (seq_req_valid && seq_req_ready && seq_item.tag == first_tag + 11) begin
+      if (seq_req_valid && seq_req_ready && seq_item.tag == first_tag + 7) begin
         anchor = cycle;
       end
     end
@@ -2662,12 +2663,12 @@
       longint accepted_cycle;
       accepted_cycle = u_score.lane_return(lookup_tag + entry, lookup_lane[entry]) -
                        u_score.lane_latency(lookup_tag + entry, lookup_lane[entry]);
-      if (accepted_cycle != fill + entry) begin
+      if (accepted_cycle != fill + 4 + entry) begin
         fail($sformatf("bench: lookup %0d of the filled line was accepted in f+%0d, not in f+%0d", entry,
-                       accepted_cycle - fill, entry));
+                       accepted_cycle - fill, 4 + entry));
       end
     end
-    $display("eco_arb: filled line of bank %0d, miss answered in f+%0d, lookups granted in f+5 f+6 f+9 f+10 returned in f+%0d f+%0d f+%0d f+%0d",
+    $display("eco_arb: filled line of bank %0d, miss answered in f+%0d, lookups granted in f+9 f+10 f+13 f+14 returned in f+%0d f+%0d f+%0d f+%0d",
              bank, u_score.lane_return(tag, 1) - fill,
              u_score.lane_return(lookup_tag, 2) - fill, u_score.lane_return(lookup_tag + 1, 2) - fill,
              u_score.lane_return(lookup_tag + 2, 3) - fill, u_score.lane_return(lookup_tag + 3, 3) - fill);
@@ -2687,7 +2688,7 @@
   endtask
 
   // A lone fill after a long idle, with every root gate closed, still wins
-  // after its four cycles. On a netlist whose age flops sit behind a clock
+  // after its eight cycles. On a netlist whose age flops sit behind a clock
   // gate that stays closed while the fill waits, the fill never wins and
   // its lookup never returns.
   task automatic lone_fill_after_idle();
@@ -2803,13 +2804,12 @@
     int         index;
     int         tag;
     int         merge_index;
+    int         merge_tag;
     int         wait_index [4];
     int         wait_tag [4];
     logic [3:0] wait_id [4];
     logic [3:0] id;
     logic [3:0] ids[$];
-    int         expected[$];
-    longint     start;
     longint     accepted_at;
     longint     requests_before;
 
@@ -2841,27 +2841,26 @@
       fail($sformatf("hit latency without a stall is %0d cycles, expected %0d", u_score.nostall_max, HIT_LATENCY));
     end
 
-    // Lookups win over a fill that has waited fewer than four cycles, and
-    // the fill takes its two slots when it has waited four.
+    // Lookups win over a fill that has waited fewer than eight cycles, and
+    // the fill takes its two slots when it has waited eight, in f+10.
     u_l2.fill_hold    = 1'b1;
     u_l2.fill_release = '0;
     for (int bank = 0; bank < 4; bank++) begin
       held_miss(bank, index, id, tag);
       ids = '{id};
-      fills_against_hits(bank, ids, '{FILL_HOLD_START + FILL_WAIT, FILL_HOLD_START + FILL_WAIT + 1},
-                         "one fill with a free entry");
+      fills_against_hits(bank, ids, '{11, 12}, "one fill with a free entry");
       wait_returned_lane(tag, 1);
 
-      // The hit accepted in f+1 is offered in f+6, the last free cycle, and
-      // the one accepted in f+2 waits through both held cycles.
-      if (stream_latency(1) != HIT_LATENCY || stream_latency(2) != HIT_LATENCY + FILL_STALL_MAX) begin
-        fail($sformatf("one fill with a free entry: bank %0d returned the hits accepted in f+1 and f+2 after %0d and %0d cycles, expected %0d and %0d",
-                       bank, stream_latency(1), stream_latency(2), HIT_LATENCY, HIT_LATENCY + FILL_STALL_MAX));
+      // The hit accepted in f+5 is offered in f+10, the last free cycle, and
+      // the one accepted in f+6 waits through both held cycles.
+      if (stream_latency(5) != HIT_LATENCY || stream_latency(6) != HIT_LATENCY + FILL_STALL_MAX) begin
+        fail($sformatf("one fill with a free entry: bank %0d returned the hits accepted in f+5 and f+6 after %0d and %0d cycles, expected %0d and %0d",
+                       bank, stream_latency(5), stream_latency(6), HIT_LATENCY, HIT_LATENCY + FILL_STALL_MAX));
       end
     end
 
-    // A fill with no lookup traffic also waits four cycles, so its answer
-    // comes four cycles after the earliest of the base timing.
+    // A fill with no lookup traffic also waits eight cycles, so its answer
+    // comes eight cycles after the earliest of the base timing.
     held_miss(0, index, id, tag);
     step_core(20);
     u_l2.fill_release[id] = 1'b1;
@@ -2874,22 +2873,47 @@
                      u_score.lane_return(tag, 1) - fill_cycle[id], FILL_ANSWER + FILL_WAIT));
     end
 
-    // lookups of the line while its fill waits merge into its entry
+    // Lookups of the line accepted in f+2 to f+4 are offered in f+7 to f+9,
+    // late in the wait, and merge into its entry. The entry answers them one
+    // per cycle after the miss, which is answered in f+18.
     held_miss(0, merge_index, id, tag);
-    requests_before = u_l2.requests;
-    start           = u_seq.accepted;
-    for (int entry = 0; entry < 3; entry++) begin
-      send(request(6, 0, 4'b0010, 0, merge_index | (entry % 2)));
+    requests_before       = u_l2.requests;
+    merge_tag             = eco_tag;
+    eco_tag              += 3;
+    u_l2.fill_release[id] = 1'b1;
+    while (fill_cycle[id] < 0) begin
+      step_core(1);
     end
-    wait_accepted(start + 1);
+    u_l2.fill_release = '0;
     step_core(1);
-    u_l2.fill_release[id] = 1'b1;
+    for (int entry = 0; entry < 3; entry++) begin
+      send(request(6, 0, 4'b0010, 0, merge_index | (entry % 2)), 0, merge_tag + entry);
+    end
     drain();
-    u_l2.fill_release = '0;
     if (u_l2.requests != requests_before ||
         u_l2.requests_for(line_of(desc_daddr(6, 0, merge_index))) != 1) begin
       fail("lookups to a line whose fill waits for the port fetched it again");
     end
+    $display("eco_arb: lookups of a waiting fill's line, miss answered in f+%0d, lookups in f+%0d f+%0d f+%0d",
+             u_score.lane_return(tag, 1) - fill_cycle[id],
+             u_score.lane_return(merge_tag, 1) - fill_cycle[id],
+             u_score.lane_return(merge_tag + 1, 1) - fill_cycle[id],
+             u_score.lane_return(merge_tag + 2, 1) - fill_cycle[id]);
+    for (int entry = 0; entry < 3; entry++) begin
+      longint accepted_cycle;
+      accepted_cycle = u_score.lane_return(merge_tag + entry, 1) - u_score.lane_latency(merge_tag + entry, 1);
+      if (accepted_cycle != fill_cycle[id] + 2 + entry) begin
+        fail($sformatf("bench: lookup %0d of the waiting fill's line was accepted in f+%0d, not in f+%0d", entry,
+                       accepted_cycle - fill_cycle[id], 2 + entry));
+      end else if (u_score.lane_return(merge_tag + entry, 1) - fill_cycle[id] != 19 + entry) begin
+        fail($sformatf("lookups of a waiting fill's line: the lookup accepted in f+%0d returned in f+%0d, expected f+%0d",
+                       2 + entry, u_score.lane_return(merge_tag + entry, 1) - fill_cycle[id], 19 + entry));
+      end
+    end
+    if (u_score.lane_return(tag, 1) - fill_cycle[id] != FILL_ANSWER + FILL_WAIT) begin
+      fail($sformatf("lookups of a waiting fill's line: the miss was answered in f+%0d, expected f+%0d",
+                     u_score.lane_return(tag, 1) - fill_cycle[id], FILL_ANSWER + FILL_WAIT));
+    end
 
     // Three entries wait, and the fourth is allocated in S8 in the cycle in
     // which the first fill reaches the arbiter. No entry is then left, so
@@ -2946,30 +2970,23 @@
     fills_against_hits(0, ids, '{FILL_HOLD_START, FILL_HOLD_START + 1}, "one fill with no free entry");
     wait_returned_lane(wait_tag[1], 1);
 
-    // With an entry free again, two fills back to back each wait four
-    // cycles, the second counted from the end of the first one's slots.
+    // With an entry free again, two fills back to back each wait eight
+    // cycles, the second counted from the end of the first one's slots, so
+    // they win in f+10 and f+20.
     ids = '{wait_id[2], wait_id[3]};
-    fills_against_hits(0, ids, '{FILL_HOLD_START + FILL_WAIT, FILL_HOLD_START + FILL_WAIT + 1,
-                                 FILL_HOLD_START + 2 * FILL_WAIT + FILL_STALL_MAX,
-                                 FILL_HOLD_START + 2 * FILL_WAIT + FILL_STALL_MAX + 1},
-                       "two fills back to back with a free entry");
+    fills_against_hits(0, ids, '{11, 12, 21, 22}, "two fills back to back with a free entry");
     u_l2.fill_hold = 1'b0;
     drain();
     settle_l2();
 
-    // Three fills back to back: each counts its four cycles from the end of
-    // the slots of the fill ahead of it, so fill n wins in f+6n.
+    // Three fills back to back: each counts its eight cycles from the end of
+    // the slots of the fill ahead of it, so they win in f+10, f+20 and f+30.
     u_l2.fill_hold = 1'b1;
     for (int entry = 0; entry < 3; entry++) begin
       held_miss(0, wait_index[entry], wait_id[entry], wait_tag[entry]);
     end
     ids = '{wait_id[0], wait_id[1], wait_id[2]};
-    expected.delete();
-    for (int fill = 0; fill < 3; fill++) begin
-      expected.push_back(FILL_HOLD_START + (fill + 1) * FILL_WAIT + fill * FILL_STALL_MAX);
-      expected.push_back(FILL_HOLD_START + (fill + 1) * FILL_WAIT + fill * FILL_STALL_MAX + 1);
-    end
-    fills_against_hits(0, ids, expected, "three fills back to back with a free entry");
+    fills_against_hits(0, ids, '{11, 12, 21, 22, 31, 32}, "three fills back to back with a free entry");
     for (int entry = 0; entry < 3; entry++) begin
       wait_returned_lane(wait_tag[entry], 1);
     end
@@ -2977,14 +2994,12 @@
     // Every entry is busy, so the first fill wins at once. Its only answer
     // moves into the empty answer register in f+8, the cycle in which the
     // arbiter first sees the second fill. That entry is free after the
-    // cycle, so the second fill waits its four cycles.
+    // cycle, so the second fill waits its eight cycles and wins in f+16.
     for (int entry = 0; entry < 4; entry++) begin
       held_miss(0, wait_index[entry], wait_id[entry], wait_tag[entry]);
     end
     ids = '{wait_id[0], wait_id[1]};
-    spaced_fills_against_hits(0, ids, '{0, 6},
-                              '{FILL_HOLD_START, FILL_HOLD_START + 1, 6 + FILL_HOLD_START + FILL_WAIT,
-                                6 + FILL_HOLD_START + FILL_WAIT + 1},
+    spaced_fills_against_hits(0, ids, '{0, 6}, '{3, 4, 17, 18},
                               "an entry freed in the cycle in which the second fill arrives");
     u_l2.fill_release[wait_id[2]] = 1'b1;
     u_l2.fill_release[wait_id[3]] = 1'b1;
--- a/tb/dcw_tb_pkg.sv
+++ b/tb/dcw_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam int FIRST_GRANT       = 5;   // acceptance to the earliest S5 cycle
   localparam int FILL_STALL_MAX    = 2;   // input slots that one fill takes
   localparam int FILL_HOLD_START   = 3;   // l2_fill to the first held input cycle
-  localparam int FILL_WAIT         = 4;   // cycles a fill lets lookups pass
+  localparam int FILL_WAIT         = 8;   // cycles a fill lets lookups pass
   localparam int FILL_ANSWER       = 10;  // l2_fill to the first answer, no wait
   localparam int ANSWER_WAIT_MAX   = 250; // three merged misses among full hit lanes
   localparam int CORE_RESET_SETTLE = 6;   // clk cycles before outputs must show reset
