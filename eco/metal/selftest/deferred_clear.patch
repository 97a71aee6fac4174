diff -ru a/rtl/chirk_check.sv b/rtl/chirk_check.sv
--- a/rtl/chirk_check.sv
+++ b/rtl/chirk_check.sv
@@ -48,6 +48,7 @@
   logic alarm_b;
   logic alarm_c;
   logic alarm_release;
+  logic clear_held;
 
   // each flag is held once for each copy of the output sequencer
   always_ff @(posedge clk or negedge rst_n) begin
@@ -89,7 +90,7 @@
   // Release 1.2: ALARM_CLEAR takes effect only while no cause is logged, in the cycle of the
   // access, so the alarm stays raised until every logged cause has been written back. A new fault
   // in the same cycle still wins.
-  assign alarm_release = alarm_clear & (alarm_cause == '0);
+  assign alarm_release = (alarm_clear | clear_held) & (alarm_cause == '0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -98,12 +99,14 @@
       alarm_c <= 1'b0;
       control_q <= 1'b0;
       fault_event <= 1'b0;
+      clear_held <= 1'b0;
     end else begin
       alarm <= new_fault | (alarm_voted & ~alarm_release);
       alarm_b <= new_fault | (alarm_voted & ~alarm_release);
       alarm_c <= new_fault | (alarm_voted & ~alarm_release);
       control_q <= control_mismatch;
       fault_event <= block_alarm | (control_mismatch & ~control_q);
+      clear_held <= (alarm_clear | clear_held) & (alarm_cause != '0) & alarm_voted;
     end
   end
 
