diff -ru a/rtl/chirk_check.sv b/rtl/chirk_check.sv
--- a/rtl/chirk_check.sv
+++ b/rtl/chirk_check.sv
@@ -99,9 +99,9 @@
       control_q <= 1'b0;
       fault_event <= 1'b0;
     end else begin
-      alarm <= new_fault | (alarm_voted & ~alarm_release);
-      alarm_b <= new_fault | (alarm_voted & ~alarm_release);
-      alarm_c <= new_fault | (alarm_voted & ~alarm_release);
+      alarm <= (new_fault | alarm_voted) & ~alarm_release;
+      alarm_b <= (new_fault | alarm_voted) & ~alarm_release;
+      alarm_c <= (new_fault | alarm_voted) & ~alarm_release;
       control_q <= control_mismatch;
       fault_event <= block_alarm | (control_mismatch & ~control_q);
     end
