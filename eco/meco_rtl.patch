Metal ECO revision of the bank port arbiter: a waiting fill lets lookups pass for eight cycles, with a fourth age bit.

--- a/rtl/dcw_bank_port_arb.sv
+++ b/rtl/dcw_bank_port_arb.sv
@@ -10,11 +10,11 @@
   output logic fill_wins
 );
 
-  localparam logic [2:0] AGE_LIMIT = 3'd4;
+  localparam logic [3:0] AGE_LIMIT = 4'd8;
 
-  logic [2:0] age;
+  logic [3:0] age;
 
-  // A waiting fill gives the port to lookups until it has waited four
+  // A waiting fill gives the port to lookups until it has waited eight
   // cycles, or takes it at once when no fill-buffer entry is left free. The
   // port is busy only in the cycle after a fill has won, when its second
   // slot is held.
@@ -27,7 +27,7 @@
     if (!rst_n || !fill_request || fill_wins) begin
       age <= '0;
     end else if (!port_busy) begin
-      age <= age + 3'd1;
+      age <= age + 4'd1;
     end
   end
 
