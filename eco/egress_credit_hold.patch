Top ECO: four egress credits held for window records

--- a/rtl/top/saa_egress.sv
+++ b/rtl/top/saa_egress.sv
@@ -33,6 +33,7 @@
 
   localparam int CREDIT_BITS = $clog2(EGRESS_CREDITS + 1);
   localparam logic [CREDIT_BITS-1:0] FULL_CREDITS = CREDIT_BITS'(EGRESS_CREDITS);
+  localparam logic [CREDIT_BITS-1:0] WINDOW_CREDITS = CREDIT_BITS'(4);
 
   // A popped bank shows its next quarter at the third edge after the pop:
   // its own pop register, its quarter register, then the dump register here.
@@ -96,9 +97,9 @@
   assign credit_after_window = credit_count - CREDIT_BITS'(window_load);
   assign record_credit = credit_after_window != '0;
 
-  // Dump credit condition, kept here on its own so that a change of the
-  // credits held back for window records touches this line alone.
-  assign dump_credit_ok = credit_count != '0;
+  // Leave the last four credits to window records, so that a dump held in
+  // the trace unit's buffer never delays a window's first record.
+  assign dump_credit_ok = credit_count > WINDOW_CREDITS;
 
   // issue a dump record when the current bank shows a fresh quarter
   assign dump_ready = dump_valid[dump_bank] && dump_wait == '0;
