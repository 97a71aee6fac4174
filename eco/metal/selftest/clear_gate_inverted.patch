diff -ru a/rtl/chirk_check.sv b/rtl/chirk_check.sv
--- a/rtl/chirk_check.sv
+++ b/rtl/chirk_check.sv
@@ -89,7 +89,7 @@
   // Release 1.2: ALARM_CLEAR takes effect only while no cause is logged, in the cycle of the
   // access, so the alarm stays raised until every logged cause has been written back. A new fault
   // in the same cycle still wins.
-  assign alarm_release = alarm_clear & (alarm_cause == '0);
+  assign alarm_release = alarm_clear & (alarm_cause != '0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
