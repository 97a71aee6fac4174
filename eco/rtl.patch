diff -ru a/rtl/chirk_aes.sv b/rtl/chirk_aes.sv
--- a/rtl/chirk_aes.sv
+++ b/rtl/chirk_aes.sv
@@ -144,6 +144,8 @@
 
   // register port and entropy
   logic                    alarm_clear;
+  logic [5:0]              alarm_cause;
+  logic [5:0]              cause_clear;
   logic                    cancel_valid;
   logic [4:0]              cancel_slot;
   logic                    reseed_enable;
@@ -296,12 +298,14 @@
     .keystore_mismatch  (keystore_mismatch),
     .input_mismatch     (input_mismatch),
     .alarm_clear        (alarm_clear),
+    .cause_clear        (cause_clear),
     .block_valid_a      (block_valid_a),
     .block_valid_b      (block_valid_b),
     .block_fault_a      (block_fault_a),
     .block_fault_b      (block_fault_b),
-    .alarm              (alarm),
-    .fault_event        (fault_event)
+    .alarm_voted        (alarm),
+    .fault_event        (fault_event),
+    .alarm_cause        (alarm_cause)
   );
 
   chirk_dout u_dout (
@@ -436,6 +440,7 @@
     .lanes             (8'(LANES)),
     .seeded            (seeded),
     .alarm             (alarm),
+    .alarm_cause       (alarm_cause),
     .pool_level        (pool_level),
     .skipped_reseeds   (skipped_reseeds),
     .overrun_count     (overrun_count),
@@ -447,6 +452,7 @@
     .framing_event     (framing_event),
     .overrun_event     (overrun_event),
     .alarm_clear       (alarm_clear),
+    .cause_clear       (cause_clear),
     .cancel_valid      (cancel_valid),
     .cancel_slot       (cancel_slot),
     .reseed_enable     (reseed_enable),
diff -ru a/rtl/chirk_check.sv b/rtl/chirk_check.sv
--- a/rtl/chirk_check.sv
+++ b/rtl/chirk_check.sv
@@ -19,6 +19,7 @@
   input  logic keystore_mismatch,
   input  logic input_mismatch,
   input  logic alarm_clear,
+  input  logic [5:0] cause_clear,
 
   // to the output sequencers, in the cycle after the capture
   output logic block_valid_a,
@@ -26,8 +27,9 @@
   output logic block_fault_a,
   output logic block_fault_b,
 
-  output logic alarm,
-  output logic fault_event
+  output logic alarm_voted,
+  output logic fault_event,
+  output logic [5:0] alarm_cause
 );
 
   logic valid_q_a;
@@ -41,6 +43,10 @@
   logic block_alarm;
   logic control_mismatch;
   logic new_fault;
+  logic [5:0] cause_event;
+  logic alarm;
+  logic alarm_b;
+  logic alarm_c;
 
   // each flag is held once for each copy of the output sequencer
   always_ff @(posedge clk or negedge rst_n) begin
@@ -74,16 +80,38 @@
                           | output_mismatch;
   assign new_fault = block_alarm | control_mismatch;
 
+  // The alarm is held in three copies and the port carries their majority, so that an upset of one
+  // copy neither raises the alarm nor clears it, and the next edge writes the majority back. The
+  // first copy keeps the name of release 1.0's alarm flip-flop.
+  assign alarm_voted = (alarm & alarm_b) | (alarm & alarm_c) | (alarm_b & alarm_c);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       alarm <= 1'b0;
+      alarm_b <= 1'b0;
+      alarm_c <= 1'b0;
       control_q <= 1'b0;
       fault_event <= 1'b0;
     end else begin
-      alarm <= new_fault | (alarm & ~alarm_clear);
+      alarm <= new_fault | (alarm_voted & ~alarm_clear);
+      alarm_b <= new_fault | (alarm_voted & ~alarm_clear);
+      alarm_c <= new_fault | (alarm_voted & ~alarm_clear);
       control_q <= control_mismatch;
       fault_event <= block_alarm | (control_mismatch & ~control_q);
     end
   end
 
+  // one sticky bit for each cause of the alarm, set at the edge at which the cause sets it; an
+  // event beside a clear wins
+  assign cause_event = {input_mismatch, keystore_mismatch, lane_mismatch, sequencer_mismatch,
+                        output_mismatch, block_alarm};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alarm_cause <= '0;
+    end else begin
+      alarm_cause <= (alarm_cause & ~cause_clear) | cause_event;
+    end
+  end
+
 endmodule
diff -ru a/rtl/chirk_regs.sv b/rtl/chirk_regs.sv
--- a/rtl/chirk_regs.sv
+++ b/rtl/chirk_regs.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]  lanes,
   input  logic        seeded,
   input  logic        alarm,
+  input  logic [5:0]  alarm_cause,
   input  logic [8:0]  pool_level,
   input  logic [15:0] skipped_reseeds,
   input  logic [15:0] overrun_count,
@@ -27,6 +28,7 @@
   input  logic        framing_event,
   input  logic        overrun_event,
   output logic        alarm_clear,
+  output logic [5:0]  cause_clear,
   output logic        cancel_valid,
   output logic [4:0]  cancel_slot,
   output logic        reseed_enable,
@@ -119,6 +121,7 @@
     .lanes             (lanes),
     .seeded            (seeded),
     .alarm             (alarm),
+    .alarm_cause       (alarm_cause),
     .pool_level        (pool_level),
     .skipped_reseeds   (skipped_reseeds),
     .overrun_count     (overrun_count),
@@ -130,6 +133,7 @@
     .framing_event     (framing_event),
     .overrun_event     (overrun_event),
     .alarm_clear       (alarm_clear),
+    .cause_clear       (cause_clear),
     .cancel_valid      (cancel_valid),
     .cancel_slot       (cancel_slot),
     .reseed_enable     (reseed_enable),
diff -ru a/rtl/chirk_regs_file.sv b/rtl/chirk_regs_file.sv
--- a/rtl/chirk_regs_file.sv
+++ b/rtl/chirk_regs_file.sv
@@ -9,6 +9,7 @@
   input  logic [7:0]  lanes,
   input  logic        seeded,
   input  logic        alarm,
+  input  logic [5:0]  alarm_cause,
   input  logic [8:0]  pool_level,
   input  logic [15:0] skipped_reseeds,
   input  logic [15:0] overrun_count,
@@ -20,6 +21,7 @@
   input  logic        framing_event,
   input  logic        overrun_event,
   output logic        alarm_clear,
+  output logic [5:0]  cause_clear,
   output logic        cancel_valid,
   output logic [4:0]  cancel_slot,
   output logic        reseed_enable,
@@ -38,6 +40,7 @@
   localparam logic [5:0] ADDRESS_KEY_LOADING = 6'h09;
   localparam logic [5:0] ADDRESS_KEY_CANCEL = 6'h0a;
   localparam logic [5:0] ADDRESS_OVERRUN_COUNT = 6'h0b;
+  localparam logic [5:0] ADDRESS_ALARM_CAUSE = 6'h0c;
 
   localparam logic [15:0] MIN_INTERVAL = 16'd16;
 
@@ -62,6 +65,10 @@
   assign status_clear = {access_data[6], access_data[4:2]} & {4{write_status}};
   assign pool_empty = (pool_level == '0);
 
+  // ALARM_CAUSE is held beside the alarm in the checker; a write clears the bits written as 1 in
+  // the cycle of the access
+  assign cause_clear = access_data[5:0] & {6{write & (access_address == ADDRESS_ALARM_CAUSE)}};
+
   // control and interval
   // values below 16 have bits 15 to 5 clear, so the clamp only changes bits 4 to 0, which get
   // their own register beside the value that reads back
@@ -125,7 +132,7 @@
   // read
   always_comb begin
     case (access_address)
-      ADDRESS_ID: access_read_data = {16'hc4ae, 8'h01, lanes};
+      ADDRESS_ID: access_read_data = {16'hc4ae, 8'h02, lanes};
       ADDRESS_CTRL: access_read_data = {31'd0, reseed_enable};
       ADDRESS_STATUS: begin
         access_read_data = {25'd0, overrun, pool_empty, framing, keyseq, nokey, alarm, seeded};
@@ -137,6 +144,7 @@
       ADDRESS_KEY_VALID: access_read_data = slot_valid_bits;
       ADDRESS_KEY_LOADING: access_read_data = slot_loading_bits;
       ADDRESS_OVERRUN_COUNT: access_read_data = {16'd0, overrun_count};
+      ADDRESS_ALARM_CAUSE: access_read_data = {26'd0, alarm_cause};
       default: access_read_data = '0;
     endcase
   end
