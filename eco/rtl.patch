ECO revision of the bank port arbiter: lookups win until a fill has waited four cycles or no fill-buffer entry is free.

--- a/rtl/dcw_bank.sv
+++ b/rtl/dcw_bank.sv
@@ -130,6 +130,7 @@
   logic                    fill_request;
   logic                    fill_wins;
   logic                    fill_queued;
+  logic                    no_free_entry;
   logic [1:0]              start_entry;
   logic [1:0]              victim_way;
   logic                    hold_valid;
@@ -241,6 +242,7 @@
     .start_entry      (start_entry),
     .fill_wins        (fill_wins),
     .fill_queued      (fill_queued),
+    .no_free_entry    (no_free_entry),
     .hold_entry       (hold_entry),
     .hold_set         (hold_set),
     .tag_entry        (tag_entry),
@@ -269,9 +271,12 @@
 
   // ------------------------------------------------------------ port winner
   dcw_bank_port_arb u_port_arb (
-    .fill_request (fill_request),
-    .port_busy    (hold_valid),
-    .fill_wins    (fill_wins)
+    .clk           (bank_clk),
+    .rst_n         (bank_rst_n),
+    .fill_request  (fill_request),
+    .port_busy     (hold_valid),
+    .no_free_entry (no_free_entry),
+    .fill_wins     (fill_wins)
   );
 
   // ------------------------------------------------------------ fill write steps
--- a/rtl/dcw_bank_fill_buffer.sv
+++ b/rtl/dcw_bank_fill_buffer.sv
@@ -31,6 +31,7 @@
   output logic [1:0]            start_entry,
   input  logic                  fill_wins,
   output logic                  fill_queued,
+  output logic                  no_free_entry,
 
   // write steps
   input  logic [1:0]            hold_entry,
@@ -398,6 +399,19 @@
   assign progress_refused = (entry_done != '0) || (take_refused && (entry_last != '0));
   assign progress         = flush || (ret_grant ? progress_granted : progress_refused);
 
+  // ------------------------------------------------------------ free entries after this cycle
+  // The port arbiter sees the entries as they stand after the allocation of
+  // S8 and an answer taken into an empty answer register. A last answer
+  // taken only because ret_grant empties the register is not counted, which
+  // can only make a fill win sooner and keeps the late grant off this path.
+  logic [FB_ENTRIES-1:0] free_next;
+
+  for (genvar e = 0; e < FB_ENTRIES; e++) begin : gen_free
+    assign free_next[e] = (entry_state[e] == ENTRY_FREE && !alloc[e]) || (take_refused && entry_last[e]);
+  end
+
+  assign no_free_entry = (free_next == '0);
+
   // ------------------------------------------------------------ L2 miss requests
   logic              miss_load;
   logic [1:0]        miss_head;
--- a/rtl/dcw_bank_port_arb.sv
+++ b/rtl/dcw_bank_port_arb.sv
@@ -2,13 +2,33 @@
 // dcw_bank_port_arb.sv : fill or lookup winner of the bank port
 // ============================================================================
 module dcw_bank_port_arb (
+  input  logic clk,
+  input  logic rst_n,
   input  logic fill_request,
   input  logic port_busy,
+  input  logic no_free_entry,
   output logic fill_wins
 );
 
-  // A waiting fill always takes the next two input slots. The port is busy
-  // only in the cycle after a fill has won, when its second slot is held.
-  assign fill_wins = fill_request & ~port_busy;
+  localparam logic [2:0] AGE_LIMIT = 3'd4;
+
+  logic [2:0] age;
+
+  // A waiting fill gives the port to lookups until it has waited four
+  // cycles, or takes it at once when no fill-buffer entry is left free. The
+  // port is busy only in the cycle after a fill has won, when its second
+  // slot is held.
+  assign fill_wins = fill_request & ~port_busy & ((age >= AGE_LIMIT) | no_free_entry);
+
+  // fill age
+  // The age restarts when a fill wins, so a second waiting fill counts from
+  // then, and it stands still in the busy cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n || !fill_request || fill_wins) begin
+      age <= '0;
+    end else if (!port_busy) begin
+      age <= age + 3'd1;
+    end
+  end
 
 endmodule
