diff -ru a/rtl/chirk_check.sv b/rtl/chirk_check.sv
--- a/rtl/chirk_check.sv
+++ b/rtl/chirk_check.sv
@@ -103,7 +103,7 @@
       alarm_b <= new_fault | (alarm_voted & ~alarm_release);
       alarm_c <= new_fault | (alarm_voted & ~alarm_release);
       control_q <= control_mismatch;
-      fault_event <= block_alarm | (control_mismatch & ~control_q);
+      fault_event <= (block_alarm | (control_mismatch & ~control_q)) & |(cause_event & ~alarm_cause);
     end
   end
 
