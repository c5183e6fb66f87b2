Bank ECO: dump reads and clears each word

--- a/rtl/bank/saa_bank_control.sv
+++ b/rtl/bank/saa_bank_control.sv
@@ -92,10 +92,10 @@
   // add increments for updates only
   assign b1_update = b1_op == OP_UPDATE;
 
-  // Decode the write select. A clear writes zero and forwards zero to the
-  // next operation on its word, and updates and dumps keep the sum.
+  // Decode the write select. A clear or a dump writes zero and forwards
+  // zero to the next operation on its word, and an update keeps the sum.
   always_ff @(posedge core_clk) begin
-    clear_q <= b1_op == OP_CLEAR;
+    clear_q <= b1_op == OP_CLEAR || b1_op == OP_DUMP;
   end
 
   // mark dumps for the buffer
