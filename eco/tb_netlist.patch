--- a/tb/netlist/chirk_netlist_tb.sv
+++ b/tb/netlist/chirk_netlist_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_FAULT_COUNT = 8'h10;
+  localparam logic [7:0] ADDR_ALARM_CAUSE = 8'h30;
   localparam int ST_SEEDED = 0;
   localparam int ST_ALARM = 1;
   localparam int ST_POOL_EMPTY = 5;
@@ -413,7 +414,7 @@
   task automatic read_id();
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'hC4AE01 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
+    if (id[31:8] !== 24'hC4AE02 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
       fail($sformatf("ID reads %h", id));
     end else begin
       lanes = int'(id[7:0]);
@@ -515,6 +516,8 @@
     if (value[ST_SEEDED] !== 1'b1 || value[ST_ALARM] !== 1'b0) fail($sformatf("STATUS %h after the block, expected SEEDED and no ALARM", value));
     reg_read(ADDR_FAULT_COUNT, value);
     if (value[15:0] !== 16'h0) fail($sformatf("FAULT_COUNT %h after a good block", value));
+    reg_read(ADDR_ALARM_CAUSE, value);
+    if (value !== 32'h0) fail($sformatf("ALARM_CAUSE %h after a good block", value));
 
     // 2: core_rst_n alone, with a block in flight and a register read held over the reset
     send_block(KEY_SLOT, second_block, last_cycle);
