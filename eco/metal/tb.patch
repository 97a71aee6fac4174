diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -746,3 +746,74 @@
 only tell them by their patterns. The second is a copy of the report in which one chain is a flop
 longer and another a flop shorter. The self-test passes only when, for each input, the simulation
 runs to its end and flags both chains.
+
+Release 1.2 cases
+-----------------
+
+In release 1.2 a write of 1 to bit 0 of ALARM_CLEAR clears ``alarm`` only when ALARM_CAUSE is 0 in
+the core cycle of the access. The main bench sees only the output check (bit 0) from the ports, so
+the other causes, causes timed against the clear and upsets of ALARM_CAUSE are run in the alarm
+cause bench.
+
+The main bench expects version 3 in ID and lets ``alarm`` fall only on an ALARM_CLEAR made with
+ALARM_CAUSE 0. In the ``fault`` run, ALARM_CLEAR with bit 0 logged leaves ``alarm``, STATUS,
+FAULT_COUNT and ALARM_CAUSE as they were, and the clear takes effect once the value read from
+ALARM_CAUSE has been written back. A second faulted block between the read of ALARM_CAUSE and the
+write-back merges into bit 0, and the handler's compare of FAULT_COUNT sees it and repeats once. The
+netlist bench expects version 3.
+
+.. list-table:: Alarm cause bench, release 1.2
+   :header-rows: 1
+
+   * - case
+     - check
+   * - each cause alone
+     - ALARM_CLEAR with the bit set leaves ``alarm``, STATUS ALARM, FAULT_COUNT and ALARM_CAUSE, and
+       clears after the read value is written back
+   * - several causes
+     - the same for two pairs and for all six bits, then partial write-backs one bit at a time, with
+       ALARM_CLEAR ignored while any bit is left
+   * - alarm copies
+     - an alarm with no cause, after two copies are upset, clears on ALARM_CLEAR
+   * - ALARM_CLEAR beside events
+     - with the alarm raised and no cause logged, the five copy causes fire one edge before the
+       clear's edge, at it or one after. Before or at it the alarm is kept and the bits are set, and
+       after it the alarm falls at the clear's edge and rises at the next.
+   * - handler sequence
+     - a second lane mismatch between the read and the write-back merges into bit 3 and moves
+       FAULT_COUNT by one. The handler repeats once, reads 0 and then clears the alarm.
+   * - listed limit
+     - with the key store bit alone set, an upset clears it, and a bare ALARM_CLEAR drops the alarm
+       with nothing logged. The case passes when the design does exactly this, and the log says that
+       it is the listed limit.
+
+In every cycle ``alarm`` may fall only during an ALARM_CLEAR and only from a cycle with every cause
+bit clear, except for deliberate upsets. Each case ends with a ``CASE`` line in the log.
+
+``make metal-sim-cause-selftest`` runs the alarm cause bench on release 1.1's RTL and on the 1.2 RTL
+with each patch of ``eco/metal/selftest`` applied. It passes only when the bench fails on every one.
+
+.. list-table::
+   :header-rows: 1
+
+   * - wrong RTL
+     - cases that failed
+   * - release 1.1
+     - ID, each cause alone, several causes, ALARM_CAUSE and ALARM_CLEAR beside events (one edge
+       before)
+   * - clear gated by bit 0 only
+     - each cause alone (bits 1 to 5), several causes, both beside-events cases
+   * - clear gate of inverted sense
+     - every case but resets
+   * - clear winning over a new fault
+     - ALARM_CLEAR beside events (same edge)
+   * - clear held until the write-back
+     - each cause alone, several causes, both beside-events cases
+   * - merged event not counted in FAULT_COUNT
+     - handler sequence
+
+The main bench fails on release 1.1, the inverted gate, the held clear and the uncounted merge. It
+cannot tell the bit 0 gate from the right one, since only bit 0 can be raised from the ports, and it
+has no ALARM_CLEAR timed beside a faulted block, so a clear that wins over a new fault passes it. The
+cause bench catches both. FAULT_COUNT saturation at 0xFFFF, the limit of the handler's compare, is
+not run.
diff -ru a/tb/chirk_aes_tb.sv b/tb/chirk_aes_tb.sv
--- a/tb/chirk_aes_tb.sv
+++ b/tb/chirk_aes_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0] ADDR_KEY_CANCEL = 8'h28;
   localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h2C;
   localparam logic [7:0] ADDR_ALARM_CAUSE = 8'h30;
-  localparam logic [23:0] ID_UPPER = 24'hC4AE02;
+  localparam logic [23:0] ID_UPPER = 24'hC4AE03;
 
   localparam int ST_SEEDED = 0;
   localparam int ST_ALARM = 1;
@@ -367,6 +367,8 @@
   bit alarm_allowed;
   int unsigned alarm_deadline;
   bit alarm_clear_pending;
+  bit alarm_clear_ignored;
+  logic [5:0] clear_cause;
   bit fault_since_clear;
   int unsigned alarm_rise_cycle;
   int unsigned alarm_fall_cycle;
@@ -1156,7 +1158,8 @@
     end
     if (!s_alarm && prev_alarm) begin
       alarm_fall_cycle = cycle;
-      if (!alarm_clear_pending) fail("alarm fell with no ALARM_CLEAR");
+      if (alarm_clear_ignored) fail($sformatf("alarm fell on an ALARM_CLEAR made with ALARM_CAUSE 0x%02x", clear_cause));
+      else if (!alarm_clear_pending) fail("alarm fell with no ALARM_CLEAR");
       alarm_allowed = 1'b0;
     end
     if (alarm_deadline != 0 && cycle >= alarm_deadline) begin
@@ -1608,17 +1611,24 @@
     bit cancelling;
     clearing = (addr & 8'hFC) == ADDR_ALARM_CLEAR && value[0];
     cancelling = (addr & 8'hFC) == ADDR_KEY_CANCEL && value[8];
+    // ALARM_CLEAR takes effect only with ALARM_CAUSE clear
     if (clearing) begin
-      alarm_clear_pending = 1'b1;
-      fault_since_clear = 1'b0;
+      clear_cause = m_cause;
+      if (m_cause == '0) begin
+        alarm_clear_pending = 1'b1;
+        fault_since_clear = 1'b0;
+      end else begin
+        alarm_clear_ignored = 1'b1;
+      end
     end
     if (cancelling) cancel_slot = int'(value[4:0]);
     cfg_access(1'b1, addr, value, 0, rdata, done);
     if (!done) fail($sformatf("write of 0x%02x did not complete", addr));
     if (clearing) begin
       wait_cycles(3);
-      if (!fault_since_clear && s_alarm) fail("alarm still high after ALARM_CLEAR");
+      if (alarm_clear_pending && !fault_since_clear && s_alarm) fail("alarm still high after ALARM_CLEAR");
       alarm_clear_pending = 1'b0;
+      alarm_clear_ignored = 1'b0;
     end
     cancel_slot = -1;
   endtask
@@ -1927,6 +1937,34 @@
     check_registers("end of the no-key run");
   endtask
 
+  // the value read from ALARM_CAUSE is written back, and then ALARM_CLEAR
+  task automatic acknowledge_and_clear(input string what);
+    logic [31:0] cause;
+    reg_read(ADDR_ALARM_CAUSE, cause);
+    if (cause !== {26'h0, m_cause}) fail($sformatf("%s: ALARM_CAUSE reads 0x%08x, expected 0x%02x", what, cause, m_cause));
+    reg_write(ADDR_ALARM_CAUSE, cause);
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    if (s_alarm && !fault_since_clear) fail($sformatf("%s: alarm still high after the write-back and ALARM_CLEAR", what));
+  endtask
+
+  // ALARM_CLEAR with a cause logged changes nothing
+  task automatic ignored_clear(input string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] cause;
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_FAULT_COUNT, count);
+    reg_read(ADDR_ALARM_CAUSE, cause);
+    if (!s_alarm || !status[ST_ALARM] || cause == 32'h0)
+      fail($sformatf("%s: alarm %b, STATUS 0x%02x and ALARM_CAUSE 0x%02x before ALARM_CLEAR", what, s_alarm, status[7:0], cause[7:0]));
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    wait_cycles(2);
+    if (!s_alarm) fail($sformatf("%s: ALARM_CLEAR with ALARM_CAUSE 0x%02x dropped the alarm", what, cause[7:0]));
+    expect_reg(ADDR_STATUS, 32'h1F, status | (32'h1 << ST_ALARM), $sformatf("%s: STATUS after ALARM_CLEAR", what));
+    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count, $sformatf("%s: FAULT_COUNT after ALARM_CLEAR", what));
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, cause, $sformatf("%s: ALARM_CAUSE after ALARM_CLEAR", what));
+  endtask
+
   task automatic test_fault();
     push_key_load(2, 0, 1'b0, 44, 0);
     push_faulty_key(6, 1, 5, 1, 9, 4);
@@ -1963,11 +2001,12 @@
     if (faults_seen != 6) fail($sformatf("%0d faulted blocks seen, 6 expected", faults_seen));
     check_registers("after the fault stream");
 
-    // clear
+    // clear: ignored while the output check is logged in ALARM_CAUSE, taken after the write-back
     reg_write(ADDR_ALARM_CLEAR, 32'h0000_0002);
     wait_cycles(5);
     if (!s_alarm) fail("alarm fell on an ALARM_CLEAR write with bit 0 clear");
-    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    ignored_clear("faults logged");
+    acknowledge_and_clear("after the fault stream");
     check_registers("after ALARM_CLEAR");
     push_block(2, -1, 0);
     push_block(2, -1, 0);
@@ -1983,7 +2022,9 @@
     push_block(6, -1, 0);
     wait_until_idle(latency_spec + 100, "round key 10 fault");
     if (faults_seen != 8) fail($sformatf("%0d faulted blocks seen, 8 expected", faults_seen));
-    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+
+    // the alarm and bit 0 stay for the alarm cause checks
+    ignored_clear("round key faults logged");
     push_key_load(6, 1, 1'b0, 44, 0);
     wait_key_idle(500);
     push_block(6, 1, 0);
@@ -2061,6 +2102,11 @@
     int unsigned clear_fall;
     int unsigned access_cycle;
     longint common;
+    logic [31:0] handler_cause [4];
+    logic [31:0] first_count;
+    logic [31:0] count_after;
+    int rounds;
+    bit settled;
 
     // bit 0 is set by the fault run and has not been cleared
     wait_until_idle(1000, "start of the alarm cause checks");
@@ -2069,6 +2115,8 @@
     expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h1, "after writes of 0 to bit 0");
     reg_write(ADDR_ALARM_CAUSE | 8'h2, 32'h1);
     expect_reg(ADDR_ALARM_CAUSE | 8'h1, 32'hFFFF_FFFF, 32'h0, "after writing 1 to bit 0 through 0x32");
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    check_registers("ALARM_CLEAR after the write-back through 0x32");
 
     // a faulted block sets bit 0 alone
     rise_before = alarm_rise_cycle;
@@ -2095,7 +2143,7 @@
     expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h0, "after ALARM_CLEAR with ALARM_CAUSE clear");
     offer_fault(cycle + 4, taken);
     wait_until_idle(latency_spec + 100, "faulted block before ALARM_CLEAR");
-    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    ignored_clear("bit 0 set");
     check_registers("after ALARM_CLEAR with bit 0 set");
 
     // An ALARM_CLEAR falls after its access, and STATUS reads made as the alarm rises at earlier and
@@ -2109,6 +2157,7 @@
     end
     offer_fault(cycle + 4, taken);
     wait_until_idle(latency_spec + 100, "faulted block before a timed ALARM_CLEAR");
+    reg_write(ADDR_ALARM_CAUSE, 32'h1);
     timed_edge = cfg_cycle + 4;
     timed_access(timed_edge, 1'b1, ADDR_ALARM_CLEAR, 32'h1, v);
     clear_fall = alarm_fall_cycle;
@@ -2116,7 +2165,7 @@
     for (int back = 1; back <= 4 && access_cycle == 0; back++) begin
       access_beside_fault(clear_fall - back, 1'b0, ADDR_STATUS, 32'h0, v);
       if (v[ST_ALARM]) access_cycle = clear_fall - back;
-      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+      acknowledge_and_clear("after a timed STATUS read");
     end
     if (access_cycle == 0) begin
       fail("no STATUS read saw the alarm rise within four cycles of an ALARM_CLEAR");
@@ -2129,7 +2178,7 @@
       access_beside_fault(access_cycle + 1 - seen, 1'b0, ADDR_ALARM_CAUSE, 32'h0, v);
       if (v !== {31'h0, seen == 1})
         fail($sformatf("a read of ALARM_CAUSE %0s the edge that sets bit 0 returned 0x%08x", seen == 1 ? "at" : "before", v));
-      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+      acknowledge_and_clear("after a timed ALARM_CAUSE read");
     end
 
     // the fault one edge after the clear's, at the same edge (the event wins) and one edge before
@@ -2138,9 +2187,38 @@
       m_cause[0] = shift >= 0;
       expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, {31'h0, m_cause[0]},
                  $sformatf("fault at the edge %0d after the one of an ALARM_CAUSE clear", shift));
-      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+      acknowledge_and_clear($sformatf("after a fault %0d edges from an ALARM_CAUSE clear", shift));
     end
 
+    // The handler reads FAULT_COUNT and ALARM_CAUSE, writes back the value it read and reads
+    // FAULT_COUNT again, and repeats while the count moves. A second faulted block between the read
+    // and the write-back merges into bit 0, and only the count shows it.
+    offer_fault(cycle + 4, taken);
+    wait_until_idle(latency_spec + 100, "faulted block before the handler sequence");
+    rounds = 0;
+    settled = 1'b0;
+    while (!settled && rounds < 4) begin
+      reg_read(ADDR_FAULT_COUNT, count);
+      reg_read(ADDR_ALARM_CAUSE, handler_cause[rounds]);
+      if (rounds == 0) begin
+        first_count = count;
+        offer_fault(cycle + 4, taken);
+        wait_until_idle(latency_spec + 100, "second faulted block before the write-back");
+        expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h1, "a second faulted block before the write-back");
+      end
+      reg_write(ADDR_ALARM_CAUSE, handler_cause[rounds]);
+      reg_read(ADDR_FAULT_COUNT, count_after);
+      settled = count_after[15:0] == count[15:0];
+      rounds++;
+    end
+    if (rounds != 2) fail($sformatf("the handler sequence took %0d rounds, expected 2 (the count moves once)", rounds));
+    if (handler_cause[0] !== 32'h1 || handler_cause[1] !== 32'h0)
+      fail($sformatf("the handler read ALARM_CAUSE as 0x%08x and 0x%08x, expected 0x1 and 0", handler_cause[0], handler_cause[1]));
+    if (count_after[15:0] != first_count[15:0] + 16'd1)
+      fail($sformatf("FAULT_COUNT went from %0d to %0d over the handler sequence, expected one more", first_count[15:0], count_after[15:0]));
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    check_registers("after the handler sequence");
+
     // cfg_rst_n alone keeps the bits, core_rst_n clears them
     offer_fault(cycle + 4, taken);
     wait_until_idle(latency_spec + 100, "faulted block before the resets");
@@ -3096,6 +3174,8 @@
     cancel_slot = -1;
     key_stuck_reported = 1'b0;
     alarm_clear_pending = 1'b0;
+    alarm_clear_ignored = 1'b0;
+    clear_cause = '0;
     fault_since_clear = 1'b0;
     alarm_rise_cycle = 0;
     alarm_fall_cycle = 0;
diff -ru a/tb/chirk_cause_tb.sv b/tb/chirk_cause_tb.sv
--- a/tb/chirk_cause_tb.sv
+++ b/tb/chirk_cause_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [7:0] ADDR_ALARM_CLEAR = 8'h0C;
   localparam logic [7:0] ADDR_FAULT_COUNT = 8'h10;
   localparam logic [7:0] ADDR_ALARM_CAUSE = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'hC4AE_0208;
+  localparam logic [31:0] ID_VALUE = 32'hC4AE_0308;
   localparam int KEY_SLOT = 2;
   localparam int CAUSES = 6;
 
@@ -75,6 +75,14 @@
     if (errors <= 40) $display("BENCH FAIL: cause: cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
   endfunction
 
+  // each case ends with a line of its own, so that a failure is placed even past the message limit
+  int case_errors = 0;
+
+  function automatic void case_end(string name);
+    $display("CASE %s: %s, %0d failed checks", name, errors == case_errors ? "passed" : "failed", errors - case_errors);
+    case_errors = errors;
+  endfunction
+
   // clocks
   initial begin
     core_clk = 1'b0;
@@ -121,11 +129,15 @@
   // The alarm and the cause bits are sampled just before each core_clk edge, so a value belongs to
   // the edge before it. Every cause bit that rises must find the alarm high, every rise of the
   // alarm must leave a cause bit set unless two alarm copies are upset on purpose, and a bit may
-  // fall only while a write of 1 to it is in progress or during core_rst_n. The three copies of
-  // the alarm flip-flop must agree except in the cycle of an upset.
+  // fall only while a write of 1 to it is in progress or during core_rst_n. The alarm may fall
+  // only while an ALARM_CLEAR is in progress and only from a cycle with every cause bit clear,
+  // unless two copies or the cause bits are upset on purpose. The three copies of the alarm
+  // flip-flop must agree except in the cycle of an upset.
   bit          watching = 1'b0;
   bit          two_copies_upset = 1'b0;
+  bit          cause_upset = 1'b0;
   bit          copies_forced = 1'b0;
+  bit          alarm_clear_window = 1'b0;
   bit          alarm_now;
   bit          alarm_before;
   logic [5:0]  cause_now;
@@ -161,7 +173,13 @@
       alarm_rise = cycle;
       if (cause_now == '0 && !two_copies_upset) fail("alarm rose with every cause bit clear");
     end
-    if (!alarm_now && alarm_before) alarm_fall = cycle;
+    if (!alarm_now && alarm_before) begin
+      alarm_fall = cycle;
+      if (!two_copies_upset) begin
+        if (!alarm_clear_window) fail("alarm fell with no ALARM_CLEAR");
+        else if (cause_before != '0) fail($sformatf("alarm fell on ALARM_CLEAR with cause bits %b logged", cause_before));
+      end
+    end
     for (int b = 0; b < CAUSES; b++) begin
       if (cause_now[b] && !cause_before[b]) begin
         cause_rise[b] = cycle;
@@ -169,7 +187,7 @@
       end
       if (!cause_now[b] && cause_before[b]) begin
         cause_fall[b] = cycle;
-        if (!clear_window[b]) fail($sformatf("%s bit fell with no write of 1 to it", cause_name[b]));
+        if (!clear_window[b] && !cause_upset) fail($sformatf("%s bit fell with no write of 1 to it", cause_name[b]));
       end
     end
   endfunction
@@ -193,6 +211,7 @@
     cfg_wdata = wdata;
     cfg_req = 1'b1;
     if (write && (addr & 8'hFC) == ADDR_ALARM_CAUSE) clear_window = wdata[5:0];
+    if (write && (addr & 8'hFC) == ADDR_ALARM_CLEAR) alarm_clear_window = wdata[0];
     waited = 0;
     while (cfg_ack !== 1'b1) begin
       @(negedge cfg_clk);
@@ -201,6 +220,7 @@
         fail($sformatf("no cfg_ack for an access to 0x%02x", addr));
         cfg_req = 1'b0;
         clear_window = '0;
+        alarm_clear_window = 1'b0;
         return;
       end
     end
@@ -210,6 +230,7 @@
     cfg_req = 1'b0;
     while (cfg_ack !== 1'b0) @(negedge cfg_clk);
     clear_window = '0;
+    alarm_clear_window = 1'b0;
   endtask
 
   // the request is raised just after the given cfg_clk edge
@@ -373,6 +394,36 @@
     if (alarm_now || alarm_fall < alarm_rise) fail($sformatf("%s: alarm rose again after ALARM_CLEAR", what));
   endtask
 
+  // ALARM_CLEAR with causes logged is acknowledged and changes nothing
+  task automatic ignored_clear(input string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [5:0] cause;
+    int unsigned fall_before;
+    cause = cause_now;
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_FAULT_COUNT, count);
+    if (!alarm_now || !status[1] || cause == '0)
+      fail($sformatf("%s: alarm %b, STATUS 0x%02x and cause bits %b before ALARM_CLEAR", what, alarm_now, status[7:0], cause));
+    fall_before = alarm_fall;
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    wait_cycles(4);
+    if (!alarm_now || alarm_fall != fall_before) fail($sformatf("%s: ALARM_CLEAR with cause bits %b dropped the alarm", what, cause));
+    expect_reg(ADDR_STATUS, 32'h1F, {status[31:2], 1'b1, status[0]}, $sformatf("%s: STATUS after ALARM_CLEAR", what));
+    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count, $sformatf("%s: FAULT_COUNT after ALARM_CLEAR", what));
+    expect_cause(cause, $sformatf("%s: ALARM_CAUSE after ALARM_CLEAR", what));
+  endtask
+
+  // the value read from ALARM_CAUSE is written back
+  task automatic write_back(input logic [5:0] expected, input string what);
+    logic [31:0] value;
+    reg_read(ADDR_ALARM_CAUSE, value);
+    if (value !== {26'h0, expected}) fail($sformatf("%s: ALARM_CAUSE reads 0x%08x, expected 0x%02x", what, value, expected));
+    reg_write(ADDR_ALARM_CAUSE, value);
+    expect_cause(6'h00, $sformatf("%s: after the write-back", what));
+    if (!alarm_now) fail($sformatf("%s: alarm fell on the write-back", what));
+  endtask
+
   task automatic bring_up();
     logic [31:0] value;
     core_rst_n = 1'b0;
@@ -430,15 +481,14 @@
         fail($sformatf("%s bit rose in cycle %0d, the alarm in cycle %0d", cause_name[c], cause_rise[c], alarm_rise));
       expect_cause(6'(1 << c), cause_name[c]);
       expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, $sformatf("FAULT_COUNT after the %s", cause_name[c]));
+      ignored_clear($sformatf("%s bit alone", cause_name[c]));
 
-      // writes that leave the bit, then the clear, which leaves alarm, FAULT_COUNT and STATUS
+      // writes that leave the bit, then the write-back, which leaves alarm, FAULT_COUNT and STATUS
       reg_write(ADDR_ALARM_CAUSE, 32'h0);
       reg_write(ADDR_ALARM_CAUSE, ~(32'h1 << c));
       expect_cause(6'(1 << c), $sformatf("%s after writes of 0 to its bit", cause_name[c]));
       reg_read(ADDR_STATUS, status);
-      reg_write(ADDR_ALARM_CAUSE, 32'h1 << c);
-      expect_cause(6'h00, $sformatf("%s cleared", cause_name[c]));
-      if (!alarm_now) fail($sformatf("alarm fell on the clear of the %s bit", cause_name[c]));
+      write_back(6'(1 << c), cause_name[c]);
       expect_reg(ADDR_STATUS, 32'h1F, status, $sformatf("STATUS after the clear of the %s bit", cause_name[c]));
       expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, $sformatf("FAULT_COUNT after the clear of the %s bit", cause_name[c]));
       clear_alarm(cause_name[c]);
@@ -449,17 +499,20 @@
   task automatic several_causes();
     logic [5:0] left;
     logic [31:0] count;
+    logic [31:0] value;
     int order [CAUSES];
     order = '{3, 0, 5, 1, 4, 2};
     upsets_for_edge(6'b100010, cycle + 8);
     if (cause_rise[1] != alarm_rise || cause_rise[5] != alarm_rise) fail("output sequencers and input port: bits and alarm at different edges");
     expect_cause(6'b100010, "output sequencers and input port at one edge");
-    reg_write(ADDR_ALARM_CAUSE, 32'h3F);
+    ignored_clear("output sequencers and input port");
+    write_back(6'b100010, "output sequencers and input port");
     clear_alarm("output sequencers and input port");
     upsets_for_edge(6'b011000, cycle + 8);
     if (cause_rise[3] != alarm_rise || cause_rise[4] != alarm_rise) fail("lanes and key store: bits and alarm at different edges");
     expect_cause(6'b011000, "lanes and key store at one edge");
-    reg_write(ADDR_ALARM_CAUSE, 32'h3F);
+    ignored_clear("lanes and key store");
+    write_back(6'b011000, "lanes and key store");
     clear_alarm("lanes and key store");
     reg_read(ADDR_FAULT_COUNT, count);
     upsets_for_edge(6'b111110, cycle + 8);
@@ -469,13 +522,17 @@
     expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, "FAULT_COUNT after five mismatches at one edge");
     output_fault();
     expect_cause(6'b111111, "every cause");
+
+    // partial write-backs, one bit at a time, each followed by an ALARM_CLEAR that must be ignored
+    // while any bit is left
     left = 6'b111111;
     for (int i = 0; i < CAUSES; i++) begin
-      reg_write(ADDR_ALARM_CLEAR, 32'h1);
-      expect_cause(left, $sformatf("ALARM_CLEAR with cause bits %b", left));
-      reg_write(ADDR_ALARM_CAUSE, 32'h1 << order[i]);
+      ignored_clear($sformatf("cause bits %b", left));
+      reg_read(ADDR_ALARM_CAUSE, value);
+      if (value !== {26'h0, left}) fail($sformatf("ALARM_CAUSE reads 0x%08x before a partial write-back, expected 0x%02x", value, left));
+      reg_write(ADDR_ALARM_CAUSE, value & (32'h1 << order[i]));
       left[order[i]] = 1'b0;
-      expect_cause(left, $sformatf("after the clear of the %s bit", cause_name[order[i]]));
+      expect_cause(left, $sformatf("after the write-back of the %s bit", cause_name[order[i]]));
     end
     clear_alarm("after every cause");
   endtask
@@ -548,7 +605,8 @@
     for (int k = 0; k < 3; k++) copy_upset(3'b001 << k);
     for (int k = 0; k < 3; k++) begin
       copy_upset(~(3'b001 << k));
-      clear_alarm($sformatf("after two copies up, all but %s", copy_name[k]));
+      if (!alarm_now || cause_now != '0) fail($sformatf("alarm %b and cause bits %b after two copies up", alarm_now, cause_now));
+      clear_alarm($sformatf("causeless alarm after two copies up, all but %s", copy_name[k]));
     end
 
     upset_at(1, cycle + 4);
@@ -579,6 +637,7 @@
     logic [5:0] expected;
     int shift [CAUSES];
     int k;
+    int unsigned raised;
     upsets_for_edge(6'b111110, cycle + 8);
     first_edge = cfg_cycle + 3;
     access_from_edge(first_edge, 1'b1, ADDR_ALARM_CAUSE, 32'h3E, rdata);
@@ -588,8 +647,10 @@
     clear_alarm("before the clears beside events");
 
     for (int trial = 0; trial < 3; trial++) begin
+      // the alarm stays raised through the turn, because ALARM_CLEAR is ignored with the bits set
       upsets_for_edge(6'b111110, cycle + 8);
-      clear_alarm("bits set before a clear beside events");
+      raised = alarm_rise;
+      ignored_clear("bits set before a clear beside events");
       k = int'(cycle + 40 - clear_edge) / CORE_REPEAT + 1;
       edge_now = clear_edge + k * CORE_REPEAT;
       expected = '0;
@@ -605,7 +666,8 @@
       end
       access_from_edge(first_edge + k * CFG_REPEAT, 1'b1, ADDR_ALARM_CAUSE, 32'h3E, rdata);
       wait_cycles(4);
-      if (alarm_rise != edge_now - 1) fail($sformatf("alarm rose in cycle %0d, expected %0d", alarm_rise, edge_now - 1));
+      if (!alarm_now || alarm_rise != raised || alarm_fall > raised)
+        fail($sformatf("alarm raised in cycle %0d fell in cycle %0d and rose in %0d during a clear beside events", raised, alarm_fall, alarm_rise));
       for (int c = 1; c < CAUSES; c++) begin
         case (shift[c])
           -1: if (cause_fall[c] != edge_now) fail($sformatf("%s event one edge before the clear: the bit fell in cycle %0d, expected %0d", cause_name[c], cause_fall[c], edge_now));
@@ -621,6 +683,140 @@
     end
   endtask
 
+  // An ALARM_CLEAR started from cfg_clk edges a whole number of repeats apart takes effect at edges
+  // that many repeats apart. With the alarm raised and no cause logged, the five copy causes fire
+  // one edge before the clear's edge, at it, or one after. A cause before or at that edge keeps the
+  // alarm, and one after it lets the alarm fall for one cycle.
+  task automatic alarm_clear_beside_events();
+    logic [31:0] rdata;
+    int unsigned first_edge;
+    int unsigned clear_edge;
+    int unsigned edge_now;
+    int unsigned raised;
+    int k;
+    upsets_for_edge(6'b000100, cycle + 8);
+    write_back(6'b000100, "sequencer before a timed ALARM_CLEAR");
+    first_edge = cfg_cycle + 3;
+    access_from_edge(first_edge, 1'b1, ADDR_ALARM_CLEAR, 32'h1, rdata);
+    wait_cycles(2);
+    clear_edge = alarm_fall;
+    if (alarm_now || alarm_fall < alarm_rise) begin
+      fail("a timed ALARM_CLEAR with no cause logged left the alarm raised");
+      return;
+    end
+
+    for (int shift = -1; shift <= 1; shift++) begin
+      upsets_for_edge(6'b000100, cycle + 8);
+      write_back(6'b000100, $sformatf("sequencer before an ALARM_CLEAR beside events, shift %0d", shift));
+      raised = alarm_rise;
+      k = int'(cycle + 40 - clear_edge) / CORE_REPEAT + 1;
+      edge_now = clear_edge + k * CORE_REPEAT;
+      for (int c = 1; c < CAUSES; c++) begin
+        fork
+          automatic int cause = c;
+          automatic int unsigned at = edge_now + shift - latency[c];
+          upset_at(cause, at);
+        join_none
+      end
+      access_from_edge(first_edge + k * CFG_REPEAT, 1'b1, ADDR_ALARM_CLEAR, 32'h1, rdata);
+      wait_cycles(4);
+      for (int c = 1; c < CAUSES; c++)
+        if (cause_rise[c] != edge_now + shift)
+          fail($sformatf("%s event %0d edges from an ALARM_CLEAR: the bit rose in cycle %0d, expected %0d", cause_name[c], shift, cause_rise[c], edge_now + shift));
+      if (shift < 1) begin
+        if (!alarm_now || alarm_rise != raised || alarm_fall > raised)
+          fail($sformatf("events %0d edges from an ALARM_CLEAR: the alarm raised in cycle %0d fell in cycle %0d", shift, raised, alarm_fall));
+      end else if (alarm_fall != edge_now || alarm_rise != edge_now + 1) begin
+        fail($sformatf("events one edge after an ALARM_CLEAR: the alarm fell in cycle %0d and rose in %0d, expected %0d and %0d",
+                       alarm_fall, alarm_rise, edge_now, edge_now + 1));
+      end
+      expect_cause(6'b111110, $sformatf("events %0d edges from an ALARM_CLEAR", shift));
+      write_back(6'b111110, $sformatf("events %0d edges from an ALARM_CLEAR", shift));
+      clear_alarm("after an ALARM_CLEAR beside events");
+    end
+  endtask
+
+  // The handler reads FAULT_COUNT and ALARM_CAUSE, writes back the value it read and reads
+  // FAULT_COUNT again, and repeats while the count moves. A second lane mismatch between the read
+  // and the write-back merges into the set bit, so the write-back takes it too and only the count
+  // shows it.
+  task automatic handler_merge();
+    logic [31:0] count;
+    logic [31:0] count_after;
+    logic [31:0] cause [4];
+    logic [31:0] first_count;
+    int unsigned rise_before;
+    int rounds;
+    bit settled;
+    upset_at(3, cycle + 4);
+    wait_cycles(8);
+    expect_cause(6'b001000, "lanes before the handler sequence");
+    rounds = 0;
+    settled = 1'b0;
+    while (!settled && rounds < 4) begin
+      reg_read(ADDR_FAULT_COUNT, count);
+      reg_read(ADDR_ALARM_CAUSE, cause[rounds]);
+      if (rounds == 0) begin
+        first_count = count;
+        rise_before = cause_rise[3];
+        upset_at(3, cycle + 4);
+        wait_cycles(8);
+        if (cause_rise[3] != rise_before || cause_fall[3] > rise_before) fail("a second lane mismatch did not merge into the set bit");
+        expect_cause(6'b001000, "a second lane mismatch before the write-back");
+        expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, "FAULT_COUNT after a second lane mismatch");
+      end
+      reg_write(ADDR_ALARM_CAUSE, cause[rounds]);
+      reg_read(ADDR_FAULT_COUNT, count_after);
+      settled = count_after[15:0] == count[15:0];
+      rounds++;
+    end
+    if (rounds != 2) fail($sformatf("the handler sequence took %0d rounds, expected 2 (the count moves once)", rounds));
+    if (cause[0] !== 32'h08) fail($sformatf("the handler's first read of ALARM_CAUSE gave 0x%08x, expected 0x08", cause[0]));
+    if (rounds > 1 && cause[1] !== 32'h0) fail($sformatf("the handler's second read of ALARM_CAUSE gave 0x%08x, expected 0", cause[1]));
+    if (count_after[15:0] != first_count[15:0] + 16'd1) fail($sformatf("FAULT_COUNT went from %0d to %0d over the handler sequence, expected one more", first_count[15:0], count_after[15:0]));
+    $display("NOTE cause: cycle %0d: handler sequence: FAULT_COUNT %0d to %0d, ALARM_CAUSE read 0x%02x then 0x%02x, %0d rounds",
+             cycle, first_count[15:0], count_after[15:0], cause[0][7:0], cause[1][7:0], rounds);
+    clear_alarm("after the handler sequence");
+  endtask
+
+  // The listed limit of the single-copy ALARM_CAUSE: an upset that clears the only set bit lets a
+  // bare ALARM_CLEAR drop the alarm with nothing logged. The case passes when the design shows
+  // exactly that.
+  task automatic cause_upset_limit();
+    logic [31:0] count;
+    int unsigned fall_before;
+    upset_at(4, cycle + 4);
+    wait_cycles(8);
+    expect_cause(6'b010000, "key store before the upset of its bit");
+    reg_read(ADDR_FAULT_COUNT, count);
+
+    // the register keeps the forced value after the release, as an upset would leave it
+    @(posedge core_clk);
+    #0.2;
+    cause_upset = 1'b1;
+    force dut.u_check.alarm_cause = dut.u_check.alarm_cause & ~6'b010000;
+    #0.1;
+    release dut.u_check.alarm_cause;
+    wait_cycles(3);
+    cause_upset = 1'b0;
+    if (!alarm_now || cause_now !== 6'h00) fail($sformatf("the upset of the key store bit left alarm %b and cause bits %b, expected 1 and 000000", alarm_now, cause_now));
+    expect_reg(ADDR_STATUS, 32'h2, 32'h2, "STATUS after the upset of the key store bit");
+    expect_cause(6'h00, "after the upset of the key store bit");
+
+    fall_before = alarm_fall;
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    wait_cycles(2);
+    if (alarm_now || alarm_fall == fall_before) begin
+      fail("listed limit: ALARM_CLEAR after the upset of the only set cause bit did not drop the alarm");
+    end else begin
+      $display("NOTE cause: cycle %0d: listed limit of the single-copy ALARM_CAUSE shown: an upset cleared the only set bit (key store), and a bare ALARM_CLEAR dropped the alarm with nothing logged",
+               cycle);
+    end
+    expect_reg(ADDR_STATUS, 32'h2, 32'h0, "STATUS after ALARM_CLEAR with the only cause bit upset");
+    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count, "FAULT_COUNT after ALARM_CLEAR with the only cause bit upset");
+    expect_cause(6'h00, "after ALARM_CLEAR with the only cause bit upset");
+  endtask
+
   // cfg_rst_n alone keeps every bit, core_rst_n clears them all
   task automatic resets();
     upsets_for_edge(6'b111110, cycle + 8);
@@ -653,11 +849,23 @@
       latency[c] = 0;
     end
     bring_up();
+    case_end("bring-up");
     single_causes();
+    case_end("each cause alone");
     several_causes();
+    case_end("several causes and partial write-backs");
     copy_upsets();
+    case_end("alarm copies upset");
     clear_beside_events();
+    case_end("ALARM_CAUSE clear beside events");
+    alarm_clear_beside_events();
+    case_end("ALARM_CLEAR beside events");
+    handler_merge();
+    case_end("handler sequence with a merged event");
+    cause_upset_limit();
+    case_end("listed limit of the single-copy ALARM_CAUSE");
     resets();
+    case_end("resets");
     $display("SUMMARY test=cause cycles=%0d errors=%0d", cycle, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
diff -ru a/tb/netlist/chirk_netlist_tb.sv b/tb/netlist/chirk_netlist_tb.sv
--- a/tb/netlist/chirk_netlist_tb.sv
+++ b/tb/netlist/chirk_netlist_tb.sv
@@ -414,7 +414,7 @@
   task automatic read_id();
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'hC4AE02 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
+    if (id[31:8] !== 24'hC4AE03 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
       fail($sformatf("ID reads %h", id));
     end else begin
       lanes = int'(id[7:0]);
