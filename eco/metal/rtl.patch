diff -ru a/rtl/chirk_check.sv b/rtl/chirk_check.sv
--- a/rtl/chirk_check.sv
+++ b/rtl/chirk_check.sv
@@ -47,6 +47,7 @@
   logic alarm;
   logic alarm_b;
   logic alarm_c;
+  logic alarm_release;
 
   // each flag is held once for each copy of the output sequencer
   always_ff @(posedge clk or negedge rst_n) begin
@@ -85,6 +86,11 @@
   // first copy keeps the name of release 1.0's alarm flip-flop.
   assign alarm_voted = (alarm & alarm_b) | (alarm & alarm_c) | (alarm_b & alarm_c);
 
+  // Release 1.2: ALARM_CLEAR takes effect only while no cause is logged, in the cycle of the
+  // access, so the alarm stays raised until every logged cause has been written back. A new fault
+  // in the same cycle still wins.
+  assign alarm_release = alarm_clear & (alarm_cause == '0);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       alarm <= 1'b0;
@@ -93,9 +99,9 @@
       control_q <= 1'b0;
       fault_event <= 1'b0;
     end else begin
-      alarm <= new_fault | (alarm_voted & ~alarm_clear);
-      alarm_b <= new_fault | (alarm_voted & ~alarm_clear);
-      alarm_c <= new_fault | (alarm_voted & ~alarm_clear);
+      alarm <= new_fault | (alarm_voted & ~alarm_release);
+      alarm_b <= new_fault | (alarm_voted & ~alarm_release);
+      alarm_c <= new_fault | (alarm_voted & ~alarm_release);
       control_q <= control_mismatch;
       fault_event <= block_alarm | (control_mismatch & ~control_q);
     end
diff -ru a/rtl/chirk_regs_file.sv b/rtl/chirk_regs_file.sv
--- a/rtl/chirk_regs_file.sv
+++ b/rtl/chirk_regs_file.sv
@@ -132,7 +132,7 @@
   // read
   always_comb begin
     case (access_address)
-      ADDRESS_ID: access_read_data = {16'hc4ae, 8'h02, lanes};
+      ADDRESS_ID: access_read_data = {16'hc4ae, 8'h03, lanes};
       ADDRESS_CTRL: access_read_data = {31'd0, reseed_enable};
       ADDRESS_STATUS: begin
         access_read_data = {25'd0, overrun, pool_empty, framing, keyseq, nokey, alarm, seeded};
