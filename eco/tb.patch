--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,6 +64,7 @@
      - Inconsistent input codewords in each of the four beats, and inconsistent round keys 0, 5 and 10:
        zero block, ``dout_fault``, ``alarm`` raised and held, FAULT_COUNT and STATUS ALARM. ALARM_CLEAR
        with bit 0 clear leaves the alarm, with bit 0 set clears it, and good blocks pass afterwards.
+       Then the checks of ALARM_CAUSE in `Alarm cause`_.
    * - ``seeding``
      - A block offered from the first cycle after reset is held with no entropy and with one word
        short of 9·LANES, and taken once the last word arrives (at least 32 cycles later). Then
@@ -85,7 +86,8 @@
        ``cfg_rst_n`` or both in turn, with random clock phases from ``+seed``. Then ``trng_rst_n`` at
        random times while entropy crosses, with the pool level bounded by the words offered.
    * - ``regs``
-     - Reset values of every register, unmapped addresses, read-only and write-only registers,
+     - Reset values of every register (ID with version 2, ALARM_CAUSE 0), unmapped addresses,
+       read-only and write-only registers,
        address bits 1 and 0, write-1-to-clear status bits, KEY_VALID and KEY_LOADING, and the
        handshake with the request held after the acknowledge.
    * - ``overrun``
@@ -116,7 +118,10 @@
 - The register handshake is four-phase: ``cfg_ack`` rises only on a request, falls only after the
   request falls, keeps ``cfg_rdata`` stable, is low during ``cfg_rst_n``, and is not given while the
   core has been in reset for more than three ``cfg_clk`` cycles. A write returns ``cfg_rdata`` as 0.
-- A run ends with no block still due and the registers equal to the bench's own model.
+- A run ends with no block still due and the registers equal to the bench's own model. ID must read
+  0xC4AE02nn. The model sets bit 0 of ALARM_CAUSE with every faulted block and clears the bits
+  written as 1 and all of them at ``core_rst_n``, and ALARM_CAUSE is compared as a whole word, so bits
+  31 to 6 must read 0.
 
 Each run prints ``FIGURE latency_cycles`` with the largest latency it saw, after checking that all
 were equal.
@@ -198,6 +203,178 @@
    * - pool words not folded into the generator state
      - the second stream (all beats equal), and every word flip
 
+Alarm cause
+-----------
+
+From the ports only the output check can raise the alarm, so the ``fault`` run checks bit 0 of
+ALARM_CAUSE and the rules of the register, and the bench of the next section checks the other five
+bits. After the 1.0 part of the run bit 0 is still set. Writes of 0 and of 0xFFFFFFFE leave it, and a
+write of 1 through 0x32 clears it. A faulted block then sets it alone. A write of 0x3F clears it while
+the alarm is high, and ``alarm``, FAULT_COUNT and STATUS keep their values. ALARM_CLEAR leaves
+ALARM_CAUSE, both clear and set. At the end a faulted block sets bit 0 again, ``cfg_rst_n`` alone
+leaves it, and ``core_rst_n`` clears it.
+
+The rest of the run places the edge at which a faulted block raises the alarm, and sets bit 0,
+against the core cycle of a register access. The cycle of an access depends only on the phase of the
+``cfg_clk`` edge that starts it, and the two clocks return to one phase every 400 core cycles, which
+are 129 ``cfg_clk`` cycles. An access started a whole number of these repeats after another is
+therefore done the same number of repeats after it. The alarm of a faulted block rises a fixed number
+of cycles after its beat 3 is taken, as the first faulted block of the checks measures, so a block
+can be offered such that its alarm rises at a chosen edge, which the run checks at the port. An
+ALARM_CLEAR started from one ``cfg_clk`` edge with the alarm high falls some cycles after its access.
+STATUS reads from repeats of that edge, with the alarm rising one to four cycles before the fall,
+then find the cycle A of the access as the latest edge whose rise the read still sees. Every access
+below starts from a repeat of the same edge, with the alarm rising at the edge given (A itself
+meaning the edge that starts cycle A).
+
+.. list-table::
+   :header-rows: 1
+
+   * - access in cycle A
+     - alarm rises at
+     - ALARM_CAUSE afterwards
+   * - read, bit 0 clear
+     - A + 1
+     - the read returns 0
+   * - read, bit 0 clear
+     - A
+     - the read returns 1
+   * - write of 1, bit 0 set
+     - A + 2
+     - 1 (cleared, then set)
+   * - write of 1, bit 0 set
+     - A + 1
+     - 1 (the event in the cycle of the clear wins)
+   * - write of 1, bit 0 set
+     - A
+     - 0 (set, then cleared)
+
+The method holds only for the default periods and for others whose phases repeat within 1000 core
+cycles. Otherwise the run fails with a message that says so.
+
+Alarm cause bench
+-----------------
+
+``tb/chirk_cause_tb.sv`` checks the five cause bits that only an upset can raise. It instantiates
+``chirk_aes`` as ``dut``, flips one copy of a compared register inside it, and samples the six cause
+flip-flops (``dut.u_check.alarm_cause``) beside the ``alarm`` port just before every ``core_clk``
+edge. The sign-off does not accept a bench that reaches inside the design, so this bench is not in
+``design.json``, and it cannot be an extra bench of the mutant check either, which builds every bench
+on a flattened copy of the design with no instances inside ``dut``. It is built from the root of
+the patched copy with the files of the main bench and its own top, and takes about 6,100 core
+cycles (40 us)::
+
+   verilator --binary --timing -Wno-fatal --top-module chirk_cause_tb +define+FUNCTIONAL \
+     rtl/chirk_pkg.sv $(ls rtl/*.sv | grep -v chirk_pkg) SLGCP_MODEL.v \
+     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
+     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/chirk_cause_tb.sv
+   obj_dir/Vchirk_cause_tb
+
+It ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints each failure as a ``BENCH FAIL:`` line, as
+the main bench does. Bit 0 comes from a block with an inconsistent input codeword on slot 2, and
+each other bit from the upset below, made 0.2 ns after an edge while the design is idle.
+
+.. list-table::
+   :header-rows: 1
+
+   * - bit
+     - register flipped
+     - alarm after
+     - ends
+   * - 1, output sequencers
+     - ``u_dout.u_copy[1].fault``
+     - 1 cycle
+     - released before the next edge, which writes it again
+   * - 2, sequencer
+     - slot 0 of ``u_seq.faulted_b``, the faulted marks of copy B
+     - 2 cycles
+     - put back after the next edge, since the mark holds its value
+   * - 3, lanes
+     - bit 0 of ``u_lane[5].u_lane.tag_b``
+     - 2 cycles
+     - put back after the next edge, since the lane's clock is gated off while idle
+   * - 4, key store
+     - slot 9 of ``u_keystore.slot_loading_b``
+     - 2 cycles
+     - put back after the next edge, since the bit holds its value
+   * - 5, input port
+     - ``u_din.din_ready_b``
+     - 2 cycles
+     - released before the next edge
+
+The copies therefore differ at one edge only. The bench measures the delay from each upset to the
+alarm and uses it to place several causes at one edge.
+
+.. list-table::
+   :header-rows: 1
+
+   * - step
+     - checks
+   * - every cycle
+     - no X on ``alarm`` or the cause bits, both 0 during ``core_rst_n``; a cause bit rises only with
+       the alarm high, the alarm rises only with a cause bit set, and a bit falls only during a write
+       of 1 to it at ALARM_CAUSE
+   * - each cause alone
+     - only its bit rises, at the edge at which the alarm rises; ALARM_CAUSE reads that bit alone;
+       FAULT_COUNT counts one; writes of 0 and of all other bits leave it; a write of 1 clears it
+       and leaves ``alarm``, STATUS and FAULT_COUNT; after ALARM_CLEAR the alarm stays low for 30
+       cycles, so no copy still differs
+   * - several causes at one edge
+     - output sequencers with input port (alarm 1 and 2 cycles after their upsets), lanes with key
+       store, then all five with FAULT_COUNT counting one: every bit rises at the alarm's edge and
+       the register reads all of them
+   * - one clear at a time
+     - from all six bits set, ALARM_CLEAR and then a write of 1 to one bit, for bits 3, 0, 5, 1, 4 and
+       2 in turn: ALARM_CLEAR leaves every bit and each write clears its own bit alone
+   * - clear beside events
+     - three writes of 0x3E from repeats of one ``cfg_clk`` edge (as in `Alarm cause`_), the first
+       finding the edge E at which the clear takes effect. In each later write every one of bits 1 to
+       5 has its event at E − 1, E or E + 1, each bit at each place once over the three: the bit falls
+       at E, stays set, or falls at E and rises at E + 1
+   * - resets
+     - all six bits set: ``cfg_rst_n`` alone leaves them, ``core_rst_n`` clears them
+
+Each check was seen to fail on a copy of the patched RTL with one change made by hand, in the
+four-state simulator. The table gives the first failures of the ``fault`` run of the main bench and
+of this bench.
+
+.. list-table::
+   :header-rows: 1
+
+   * - change
+     - ``fault`` run
+     - alarm cause bench
+   * - clear before the event, so that the clear wins in one cycle
+     - the event at A + 1 left bit 0 clear
+     - the bits whose event was at the clear's edge fell
+   * - the event registered once more, setting a bit one edge after the alarm
+     - the read at the bit's edge returned 0, and the event at A left bit 0 set
+     - every bit rose one cycle after the alarm, and the alarm rose with no bit set
+   * - each bit read as the register or the event of its cycle, so a read sees it a cycle early
+     - the read before the bit's edge returned 1
+     - every bit rose with the alarm low
+   * - bit 3 taken from the key store's mismatch instead of the lanes'
+     - passes (no lane mismatch reaches the ports)
+     - the lane upset left every bit clear
+   * - bits 2 and 3 exchanged in the read of 0x30
+     - passes
+     - the sequencer read as 0x08 and the lanes as 0x04
+   * - ALARM_CLEAR clearing ALARM_CAUSE too
+     - bit 0 read 0 after ALARM_CLEAR
+     - every bit fell with no write of 1 to it
+   * - a write of 1 at ALARM_CAUSE clearing the alarm too
+     - the alarm fell with no ALARM_CLEAR
+     - the alarm fell on the clear of each bit
+   * - no reset on the cause bits
+     - X on ``cfg_rdata`` at the first read of 0x30
+     - X on the cause bits from the start
+   * - ALARM_CAUSE decoded at 0x34
+     - bit 0 read 0 after the fault stream
+     - no bit read back, and bit 0 left set by its clear
+   * - ID version left at 1
+     - ID read 0xC4AE0108
+     - ID read 0xC4AE0108
+
 Mutants
 -------
 
@@ -210,6 +387,15 @@
 which has a time limit: where the proof decides it equivalent, as in the release run (run 14), the
 draw goes on to mutant 32, which then survives with 7 and 93.
 
+On the patched RTL of release 1.1 the draw moves. There the testbench catches 29 of 30 mutants over
+all modules and 19 of 20 in control logic (mutants 20 and 22 set aside by the check's rules, one
+mutant of the first draw and four of the second proved equivalent). The chain compare of mutant 2
+above is mutant 3 of that draw, which the proof decided equivalent. Mutant 1 holds the case match of
+ID in the read of the register file, and ``regs`` catches it. Mutants 7 and 93 are the same changes
+as 7 and 93 below and survive for the same reasons. No mutant of the draw falls in the cause
+flip-flops or in the write-1-to-clear strobe of ALARM_CAUSE, whose changes were made by hand instead
+(`Alarm cause bench`_).
+
 .. list-table::
    :header-rows: 1
 
--- a/tb/chirk_aes_tb.sv
+++ b/tb/chirk_aes_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [7:0] ADDR_KEY_LOADING = 8'h24;
   localparam logic [7:0] ADDR_KEY_CANCEL = 8'h28;
   localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h2C;
+  localparam logic [7:0] ADDR_ALARM_CAUSE = 8'h30;
+  localparam logic [23:0] ID_UPPER = 24'hC4AE02;
 
   localparam int ST_SEEDED = 0;
   localparam int ST_ALARM = 1;
@@ -366,6 +368,8 @@
   int unsigned alarm_deadline;
   bit alarm_clear_pending;
   bit fault_since_clear;
+  int unsigned alarm_rise_cycle;
+  int unsigned alarm_fall_cycle;
 
   // register model
   bit m_ctrl;
@@ -377,6 +381,7 @@
   int m_faults;
   int m_nokeys;
   int nokey_counts;
+  logic [5:0] m_cause;
 
   // register port monitor
   bit cfg_prev_ack;
@@ -846,6 +851,7 @@
     m_framing = 1'b0;
     m_faults = 0;
     m_nokeys = 0;
+    m_cause = '0;
     alarm_allowed = 1'b0;
     alarm_deadline = 0;
     prev_alarm = 1'b0;
@@ -1087,6 +1093,7 @@
     if (capture_on && outcome[pick] == OUT_DATA) captured.push_back({out_beats[3], out_beats[2], out_beats[1], out_beats[0]});
     if (outcome[pick] == OUT_FAULT) begin
       m_faults++;
+      m_cause[0] = 1'b1;
       faults_seen++;
       fault_since_clear = 1'b1;
       if (!s_alarm && alarm_deadline == 0) alarm_deadline = cycle + 3;
@@ -1145,8 +1152,10 @@
     if (s_alarm && !prev_alarm) begin
       if (!alarm_allowed) fail("alarm rose with no faulted block");
       alarm_deadline = 0;
+      alarm_rise_cycle = cycle;
     end
     if (!s_alarm && prev_alarm) begin
+      alarm_fall_cycle = cycle;
       if (!alarm_clear_pending) fail("alarm fell with no ALARM_CLEAR");
       alarm_allowed = 1'b0;
     end
@@ -1303,7 +1312,7 @@
     -> din_pushed;
   endtask
 
-  task automatic push_faulty_block(input int tag, input int beat, input int byte_index, input int bit_index);
+  task automatic push_faulty_block(input int tag, input int beat, input int byte_index, input int bit_index, input int unsigned not_before = 0);
     din_command_t c;
     c.tag = tag;
     c.source = -1;
@@ -1312,7 +1321,7 @@
     c.flip_bit = bit_index;
     c.first = 0;
     c.count = 4;
-    c.not_before = 0;
+    c.not_before = not_before;
     din_commands.push_back(c);
     -> din_pushed;
   endtask
@@ -1581,6 +1590,7 @@
         m_interval_known = 1'b1;
       end
       ADDR_KEY_CANCEL: if (value[8]) cancel_load(int'(value[4:0]));
+      ADDR_ALARM_CAUSE: m_cause = m_cause & ~value[5:0];
       default: ;
     endcase
   endfunction
@@ -1690,7 +1700,7 @@
     overrun_known = words_since_release <= seed_words + 256 + 8;
     status_mask = overrun_known ? 32'h0000_005F : 32'h0000_001F;
     reg_read(ADDR_ID, got);
-    if (got[31:8] !== 24'hC4AE01 || int'(got[7:0]) != lanes) fail($sformatf("%s: ID reads 0x%08x", what, got));
+    if (got[31:8] !== ID_UPPER || int'(got[7:0]) != lanes) fail($sformatf("%s: ID reads 0x%08x", what, got));
     compare_reg(ADDR_CTRL, 32'h1, {31'h0, m_ctrl}, what);
     compare_reg(ADDR_STATUS, status_mask, model_status(1'b0), what);
     reg_read(ADDR_FAULT_COUNT, got);
@@ -1707,7 +1717,7 @@
     compare_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, model_bits(1'b0), what);
     compare_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, model_bits(1'b1), what);
     if (overrun_known) compare_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'h0, what);
-    compare_reg(8'h30, 32'hFFFF_FFFF, 32'h0, what);
+    compare_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, {26'h0, m_cause}, what);
   endtask
 
   // resets
@@ -1790,7 +1800,7 @@
     x_core_on = 1'b1;
     trng_on = entropy;
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'hC4AE01) fail($sformatf("ID reads 0x%08x", id));
+    if (id[31:8] !== ID_UPPER) fail($sformatf("ID reads 0x%08x", id));
     if (id[7:0] != 8'd4 && id[7:0] != 8'd8) fail($sformatf("ID gives %0d lanes", id[7:0]));
     else set_lanes(int'(id[7:0]));
   endtask
@@ -1982,6 +1992,167 @@
     check_registers("end of the fault run");
   endtask
 
+  // ALARM_CAUSE, of whose causes only the output check (bit 0) can be raised from the ports
+  function automatic longint common_divisor(input longint a, input longint b);
+    longint t;
+    while (b != 0) begin
+      t = a % b;
+      a = b;
+      b = t;
+    end
+    return a;
+  endfunction
+
+  // a faulted block on slot 2, offered from the given cycle; returns the cycle in which beat 3 was taken
+  task automatic offer_fault(input int unsigned offer, output int unsigned taken);
+    int blocks_before;
+    blocks_before = blocks_in;
+    push_faulty_block(2, 1, 6, 3, offer);
+    while (blocks_in == blocks_before) @(core_sampled);
+    taken = last_takes[3];
+  endtask
+
+  // the request is raised just after the given cfg_clk edge
+  task automatic timed_access(input int unsigned edge_number, input bit write, input logic [7:0] addr, input logic [31:0] value,
+                              output logic [31:0] rdata);
+    rdata = '0;
+    if (cfg_requests.size() != 0) fail("bench: the register port is busy before a timed access");
+    do @(cfg_sampled); while (cfg_cycle + 1 < edge_number);
+    if (cfg_cycle + 1 != edge_number) fail($sformatf("bench: cfg_clk edge %0d passed before its timed access", edge_number));
+    if (write) reg_write(addr, value);
+    else reg_read(addr, rdata);
+  endtask
+
+  // The core cycle of an access depends only on the phase of the cfg_clk edge that starts it, and
+  // both clocks return to one phase every core_repeat core cycles, so accesses started a whole
+  // number of repeats after edge timed_edge are done that many repeats after its access. A
+  // faulted block raises the alarm fault_delay cycles after its beat 3 is taken, and beat 3 is
+  // taken fault_lead cycles after beat 0 is offered.
+  int core_repeat;
+  int cfg_repeat;
+  int unsigned timed_edge;
+  int fault_lead;
+  int fault_delay;
+
+  // an access from a repeat of timed_edge while a faulted block raises the alarm a whole number of
+  // repeats after cycle rise
+  task automatic access_beside_fault(input int unsigned rise, input bit write, input logic [7:0] addr, input logic [31:0] value,
+                                     output logic [31:0] rdata);
+    int k;
+    int unsigned offer;
+    int unsigned taken;
+    k = (int'(cycle) + 8 - int'(rise) + fault_delay + fault_lead + core_repeat - 1) / core_repeat;
+    offer = rise + k * core_repeat - fault_delay - fault_lead;
+    offer_fault(offer, taken);
+    if (taken != offer + fault_lead) fail($sformatf("bench: beat 3 of a timed block taken in cycle %0d, expected %0d", taken, offer + fault_lead));
+    timed_access(timed_edge + k * cfg_repeat, write, addr, value, rdata);
+    wait_until_idle(latency_spec + 100, "timed faulted block");
+    if (alarm_rise_cycle != rise + k * core_repeat)
+      fail($sformatf("alarm rose in cycle %0d for a timed block, expected %0d", alarm_rise_cycle, rise + k * core_repeat));
+  endtask
+
+  task automatic test_alarm_cause();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] v;
+    int unsigned offer;
+    int unsigned taken;
+    int unsigned rise_before;
+    int unsigned clear_fall;
+    int unsigned access_cycle;
+    longint common;
+
+    // bit 0 is set by the fault run and has not been cleared
+    wait_until_idle(1000, "start of the alarm cause checks");
+    reg_write(ADDR_ALARM_CAUSE, 32'h0);
+    reg_write(ADDR_ALARM_CAUSE, 32'hFFFF_FFFE);
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h1, "after writes of 0 to bit 0");
+    reg_write(ADDR_ALARM_CAUSE | 8'h2, 32'h1);
+    expect_reg(ADDR_ALARM_CAUSE | 8'h1, 32'hFFFF_FFFF, 32'h0, "after writing 1 to bit 0 through 0x32");
+
+    // a faulted block sets bit 0 alone
+    rise_before = alarm_rise_cycle;
+    offer = cycle + 4;
+    offer_fault(offer, taken);
+    wait_until_idle(latency_spec + 100, "faulted block for ALARM_CAUSE");
+    if (alarm_rise_cycle == rise_before) fail("alarm did not rise for a faulted block after ALARM_CLEAR");
+    fault_lead = int'(taken - offer);
+    fault_delay = int'(alarm_rise_cycle - taken);
+    check_registers("bit 0 set by a faulted block");
+
+    // a write to ALARM_CAUSE leaves alarm, FAULT_COUNT and STATUS
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_FAULT_COUNT, count);
+    reg_write(ADDR_ALARM_CAUSE, 32'h3F);
+    wait_cycles(5);
+    if (!s_alarm) fail("alarm fell on a write to ALARM_CAUSE");
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h0, "after writing 0x3F to ALARM_CAUSE");
+    expect_reg(ADDR_STATUS, 32'h1F, status, "STATUS after a write to ALARM_CAUSE");
+    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count, "FAULT_COUNT after a write to ALARM_CAUSE");
+
+    // ALARM_CLEAR leaves ALARM_CAUSE, clear and set
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h0, "after ALARM_CLEAR with ALARM_CAUSE clear");
+    offer_fault(cycle + 4, taken);
+    wait_until_idle(latency_spec + 100, "faulted block before ALARM_CLEAR");
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    check_registers("after ALARM_CLEAR with bit 0 set");
+
+    // An ALARM_CLEAR falls after its access, and STATUS reads made as the alarm rises at earlier and
+    // earlier edges find the cycle of the access, as the last edge whose rise the read sees.
+    common = common_divisor(core_period_ps, cfg_period_ps);
+    core_repeat = int'(cfg_period_ps / common);
+    cfg_repeat = int'(core_period_ps / common);
+    if (core_repeat > 1000) begin
+      fail($sformatf("the clocks return to one phase only every %0d core cycles, too far for the timed accesses", core_repeat));
+      return;
+    end
+    offer_fault(cycle + 4, taken);
+    wait_until_idle(latency_spec + 100, "faulted block before a timed ALARM_CLEAR");
+    timed_edge = cfg_cycle + 4;
+    timed_access(timed_edge, 1'b1, ADDR_ALARM_CLEAR, 32'h1, v);
+    clear_fall = alarm_fall_cycle;
+    access_cycle = 0;
+    for (int back = 1; back <= 4 && access_cycle == 0; back++) begin
+      access_beside_fault(clear_fall - back, 1'b0, ADDR_STATUS, 32'h0, v);
+      if (v[ST_ALARM]) access_cycle = clear_fall - back;
+      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    end
+    if (access_cycle == 0) begin
+      fail("no STATUS read saw the alarm rise within four cycles of an ALARM_CLEAR");
+      return;
+    end
+
+    // a read in the cycle before bit 0 is set, and in the cycle of its edge
+    for (int seen = 0; seen < 2; seen++) begin
+      reg_write(ADDR_ALARM_CAUSE, 32'h1);
+      access_beside_fault(access_cycle + 1 - seen, 1'b0, ADDR_ALARM_CAUSE, 32'h0, v);
+      if (v !== {31'h0, seen == 1})
+        fail($sformatf("a read of ALARM_CAUSE %0s the edge that sets bit 0 returned 0x%08x", seen == 1 ? "at" : "before", v));
+      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    end
+
+    // the fault one edge after the clear's, at the same edge (the event wins) and one edge before
+    for (int shift = 1; shift >= -1; shift--) begin
+      access_beside_fault(access_cycle + 1 + shift, 1'b1, ADDR_ALARM_CAUSE, 32'h1, v);
+      m_cause[0] = shift >= 0;
+      expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, {31'h0, m_cause[0]},
+                 $sformatf("fault at the edge %0d after the one of an ALARM_CAUSE clear", shift));
+      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    end
+
+    // cfg_rst_n alone keeps the bits, core_rst_n clears them
+    offer_fault(cycle + 4, taken);
+    wait_until_idle(latency_spec + 100, "faulted block before the resets");
+    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 60.0, 0.0);
+    wait_cycles(10);
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h1, "after cfg_rst_n alone");
+    pulse_resets(1'b1, 1'b0, 1'b0, 125.0, 0.0, 0.0);
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h0, "after core_rst_n");
+    wait_seeded(3000);
+    check_registers("end of the alarm cause checks");
+  endtask
+
   task automatic test_keyload();
     int unsigned start;
     int base;
@@ -2286,10 +2457,10 @@
   task automatic test_regs();
     logic [31:0] v;
     logic [7:0] unmapped [12];
-    unmapped = '{8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hA8, 8'hC0, 8'hF0, 8'hFC};
+    unmapped = '{8'h4C, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hA8, 8'hC0, 8'hF0, 8'hFC};
 
     // reset values
-    expect_reg(ADDR_ID, 32'hFFFF_FFFF, {24'hC4AE01, 8'(lanes)}, "reset");
+    expect_reg(ADDR_ID, 32'hFFFF_FFFF, {ID_UPPER, 8'(lanes)}, "reset");
     expect_reg(ADDR_CTRL, 32'h1, 32'h1, "reset");
     expect_reg(ADDR_STATUS, 32'hFFFF_FFDF, 32'h0, "reset");
     expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, 32'h0, "reset");
@@ -2299,6 +2470,7 @@
     expect_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, 32'h0, "reset");
     expect_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, 32'h0, "reset");
     expect_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'h0, "reset");
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, 32'h0, "reset");
 
     // unmapped addresses read 0 and ignore writes
     /*verilator unroll_disable*/
@@ -2316,6 +2488,7 @@
     reg_write(ADDR_KEY_VALID, 32'hFFFF_FFFF);
     reg_write(ADDR_KEY_LOADING, 32'hFFFF_FFFF);
     reg_write(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF);
+    reg_write(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF);
     reg_write(ADDR_ALARM_CLEAR, 32'hFFFF_FFFF);
     reg_write(ADDR_KEY_CANCEL, 32'hFFFF_FFFF);
     check_registers("after writes to read-only registers");
@@ -2330,7 +2503,7 @@
     reg_write(ADDR_RESEED_INTERVAL | 8'h2, 32'hA5A5_FFFF);
     expect_reg(ADDR_RESEED_INTERVAL | 8'h1, 32'hFFFF, 32'hFFFF, "RESEED_INTERVAL through 0x1E");
     reg_write(ADDR_RESEED_INTERVAL, 32'd256);
-    expect_reg(ADDR_ID | 8'h3, 32'hFFFF_FFFF, {24'hC4AE01, 8'(lanes)}, "ID through 0x03");
+    expect_reg(ADDR_ID | 8'h3, 32'hFFFF_FFFF, {ID_UPPER, 8'(lanes)}, "ID through 0x03");
 
     // sticky bit, cleared by writing 1 to it only
     push_key_beat(4, 1, 0, 0);
@@ -2667,7 +2840,7 @@
       new_value = 16'(17 + $urandom % 4000);
       reg_write(ADDR_RESEED_INTERVAL, {16'h0, new_value});
       expect_reg(ADDR_RESEED_INTERVAL, 32'hFFFF, {16'h0, new_value}, "after a reset in a register transfer");
-      expect_reg(ADDR_ID, 32'hFFFF_FF00, 32'hC4AE_0100, "after a reset in a register transfer");
+      expect_reg(ADDR_ID, 32'hFFFF_FF00, {ID_UPPER, 8'h00}, "after a reset in a register transfer");
     end
 
     // trng_rst_n at random times while entropy crosses
@@ -2924,6 +3097,8 @@
     key_stuck_reported = 1'b0;
     alarm_clear_pending = 1'b0;
     fault_since_clear = 1'b0;
+    alarm_rise_cycle = 0;
+    alarm_fall_cycle = 0;
     nokey_counts = -1;
     cfg_prev_ack = 1'b0;
     cfg_prev_req = 1'b0;
@@ -3012,6 +3187,7 @@
       "fault": begin
         bring_up(1'b1);
         test_fault();
+        test_alarm_cause();
       end
       "seeding": begin
         test_seeding();
--- a/tb/chirk_cause_tb.sv
+++ b/tb/chirk_cause_tb.sv
@@ -0,0 +1,572 @@
+`timescale 1ns/1ps
+
+module chirk_cause_tb;
+
+  localparam real CORE_PERIOD = 6.45;
+  localparam real CFG_PERIOD = 20.0;
+  localparam real TRNG_PERIOD = 41.66;
+
+  // both clocks come back to one phase every 400 core cycles, which are 129 cfg_clk cycles
+  localparam int CORE_REPEAT = 400;
+  localparam int CFG_REPEAT = 129;
+
+  localparam logic [7:0] ADDR_ID = 8'h00;
+  localparam logic [7:0] ADDR_STATUS = 8'h08;
+  localparam logic [7:0] ADDR_ALARM_CLEAR = 8'h0C;
+  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h10;
+  localparam logic [7:0] ADDR_ALARM_CAUSE = 8'h30;
+  localparam logic [31:0] ID_VALUE = 32'hC4AE_0208;
+  localparam int KEY_SLOT = 2;
+  localparam int CAUSES = 6;
+
+  typedef logic [127:0] word_t;
+
+  logic         core_clk;
+  logic         core_rst_n;
+  logic         cfg_clk;
+  logic         cfg_rst_n;
+  logic         trng_clk;
+  logic         trng_rst_n;
+  logic         din_valid;
+  logic         din_ready;
+  logic [127:0] din_data;
+  logic [1:0]   din_beat;
+  logic [4:0]   din_tag;
+  logic         dout_valid;
+  logic [127:0] dout_data;
+  logic [1:0]   dout_beat;
+  logic         dout_fault;
+  logic         key_valid;
+  logic         key_ready;
+  logic [127:0] key_data;
+  logic [4:0]   key_slot;
+  logic [3:0]   key_round;
+  logic [1:0]   key_beat;
+  logic         trng_valid;
+  logic [31:0]  trng_data;
+  logic         cfg_req;
+  logic         cfg_we;
+  logic [7:0]   cfg_addr;
+  logic [31:0]  cfg_wdata;
+  logic         cfg_ack;
+  logic [31:0]  cfg_rdata;
+  logic         alarm;
+  logic         test_mode;
+  logic         scan_en;
+  logic [31:0]  scan_in;
+  logic [31:0]  scan_out;
+
+  chirk_aes dut (.*);
+
+  string cause_name [CAUSES] = '{"output check", "output sequencers", "sequencer", "lanes", "key store", "input port"};
+
+  // vectors
+  word_t      kat_keys [176];
+  word_t      kat_blocks [256];
+  logic [7:0] kat_keyidx [64];
+  string      cases_dir;
+
+  int errors = 0;
+  int unsigned cycle = 0;
+  int unsigned cfg_cycle = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 40) $display("BENCH FAIL: cause: cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
+  endfunction
+
+  // clocks
+  initial begin
+    core_clk = 1'b0;
+    #1.3;
+    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
+  end
+
+  initial begin
+    cfg_clk = 1'b0;
+    #3.7;
+    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
+  end
+
+  initial begin
+    trng_clk = 1'b0;
+    #9.1;
+    forever #(TRNG_PERIOD / 2) trng_clk = ~trng_clk;
+  end
+
+  always @(posedge cfg_clk) cfg_cycle++;
+
+  // entropy in every trng_clk cycle
+  initial begin : entropy
+    logic [31:0] state;
+    state = 32'h1357_9bdf;
+    trng_valid = 1'b0;
+    trng_data = '0;
+    forever begin
+      @(posedge trng_clk);
+      #3.0;
+      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
+      trng_valid = trng_rst_n;
+      trng_data = state ^ 32'h9e37_79b9;
+    end
+  end
+
+  // The alarm and the cause bits are sampled just before each core_clk edge, so a value belongs to
+  // the edge before it. Every cause bit that rises must find the alarm high, every rise of the
+  // alarm must leave a cause bit set, and a bit may fall only while a write of 1 to it is in
+  // progress or during core_rst_n.
+  bit          watching = 1'b0;
+  bit          alarm_now;
+  bit          alarm_before;
+  logic [5:0]  cause_now;
+  logic [5:0]  cause_before;
+  logic [5:0]  clear_window = '0;
+  int unsigned alarm_rise = 0;
+  int unsigned alarm_fall = 0;
+  int unsigned cause_rise [CAUSES];
+  int unsigned cause_fall [CAUSES];
+
+  initial begin : sampler
+    forever begin
+      @(posedge core_clk);
+      cycle++;
+      #(CORE_PERIOD - 0.1);
+      sample();
+    end
+  end
+
+  function automatic void sample();
+    alarm_before = alarm_now;
+    cause_before = cause_now;
+    alarm_now = alarm === 1'b1;
+    cause_now = dut.u_check.alarm_cause;
+    if (!watching) return;
+    if ($isunknown({alarm, dut.u_check.alarm_cause})) fail("X on alarm or on the cause bits");
+    if (core_rst_n !== 1'b1) begin
+      if (alarm_now || cause_now != '0) fail($sformatf("alarm %b and cause bits %b during core_rst_n", alarm_now, cause_now));
+      return;
+    end
+    if (alarm_now && !alarm_before) begin
+      alarm_rise = cycle;
+      if (cause_now == '0) fail("alarm rose with every cause bit clear");
+    end
+    if (!alarm_now && alarm_before) alarm_fall = cycle;
+    for (int b = 0; b < CAUSES; b++) begin
+      if (cause_now[b] && !cause_before[b]) begin
+        cause_rise[b] = cycle;
+        if (!alarm_now) fail($sformatf("%s bit rose with the alarm low", cause_name[b]));
+      end
+      if (!cause_now[b] && cause_before[b]) begin
+        cause_fall[b] = cycle;
+        if (!clear_window[b]) fail($sformatf("%s bit fell with no write of 1 to it", cause_name[b]));
+      end
+    end
+  endfunction
+
+  initial begin : watchdog
+    #200000.0;
+    fail("watchdog: the run did not end within 200 us");
+    $display("BENCH FAIL");
+    $error("%0d checks failed", errors);
+    $finish(0);
+  end
+
+  // register port
+  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
+    int waited;
+    rdata = '0;
+    @(posedge cfg_clk);
+    #2.0;
+    cfg_we = write;
+    cfg_addr = addr;
+    cfg_wdata = wdata;
+    cfg_req = 1'b1;
+    if (write && (addr & 8'hFC) == ADDR_ALARM_CAUSE) clear_window = wdata[5:0];
+    waited = 0;
+    while (cfg_ack !== 1'b1) begin
+      @(negedge cfg_clk);
+      waited++;
+      if (waited > 40) begin
+        fail($sformatf("no cfg_ack for an access to 0x%02x", addr));
+        cfg_req = 1'b0;
+        clear_window = '0;
+        return;
+      end
+    end
+    rdata = cfg_rdata;
+    @(posedge cfg_clk);
+    #2.0;
+    cfg_req = 1'b0;
+    while (cfg_ack !== 1'b0) @(negedge cfg_clk);
+    clear_window = '0;
+  endtask
+
+  // the request is raised just after the given cfg_clk edge
+  task automatic access_from_edge(input int unsigned edge_number, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
+                                  output logic [31:0] rdata);
+    while (cfg_cycle + 1 < edge_number) @(negedge cfg_clk);
+    if (cfg_cycle + 1 != edge_number) fail($sformatf("bench: cfg_clk edge %0d passed before its timed access", edge_number));
+    cfg_access(write, addr, wdata, rdata);
+  endtask
+
+  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
+    logic [31:0] rdata;
+    cfg_access(1'b1, addr, value, rdata);
+  endtask
+
+  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
+    cfg_access(1'b0, addr, 32'h0, value);
+  endtask
+
+  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
+    logic [31:0] got;
+    reg_read(addr, got);
+    if ((got & mask) !== (value & mask)) fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, got, value, mask));
+  endtask
+
+  task automatic expect_cause(input logic [5:0] value, input string what);
+    if (cause_now !== value) fail($sformatf("%s: cause bits %b, expected %b", what, cause_now, value));
+    expect_reg(ADDR_ALARM_CAUSE, 32'hFFFF_FFFF, {26'h0, value}, what);
+  endtask
+
+  task automatic wait_cycles(input int n);
+    repeat (n) @(posedge core_clk);
+    #(CORE_PERIOD - 0.05);
+  endtask
+
+  // key and block ports
+  task automatic load_key(input int slot, input int record);
+    for (int n = 0; n < 44; n++) begin
+      key_valid = 1'b1;
+      key_data = kat_keys[44 * record + n];
+      key_slot = 5'(slot);
+      key_round = 4'(n / 4);
+      key_beat = 2'(n % 4);
+      do @(negedge core_clk); while (key_ready !== 1'b1);
+      @(posedge core_clk);
+      #1.0;
+    end
+    key_valid = 1'b0;
+  endtask
+
+  task automatic send_block(input int record, input bit inconsistent);
+    word_t beat_data;
+    for (int k = 0; k < 4; k++) begin
+      beat_data = kat_blocks[4 * record + k];
+      if (inconsistent && k == 1) beat_data[8 * 6 + 3] = ~beat_data[8 * 6 + 3];
+      din_valid = 1'b1;
+      din_data = beat_data;
+      din_beat = 2'(k);
+      din_tag = 5'(KEY_SLOT);
+      do @(negedge core_clk); while (din_ready !== 1'b1);
+      @(posedge core_clk);
+      #1.0;
+    end
+    din_valid = 1'b0;
+  endtask
+
+  // a block whose input codeword is inconsistent, so that the output check fails
+  task automatic output_fault();
+    int unsigned rise_before;
+    rise_before = cause_rise[0];
+    send_block(0, 1'b1);
+    for (int n = 0; n < 1000 && cause_rise[0] == rise_before; n++) @(posedge core_clk);
+    if (cause_rise[0] == rise_before) fail("the output check bit did not rise for a faulted block");
+    wait_cycles(8);
+  endtask
+
+  // One copy of a register is flipped just after edge `at`. A register that the design writes in
+  // every cycle is released before the next edge, which writes the right value again. A register
+  // that keeps its value while idle (a faulted mark, a slot's loading bit, a lane tag behind a
+  // closed clock gate) is put back just after that edge, so that the copies differ at one edge.
+  logic        old_fault;
+  logic [1:0]  old_marks;
+  logic [17:0] old_tag;
+  logic [31:0] old_loading;
+  logic        old_ready;
+  int          latency [CAUSES];
+
+  task automatic upset_at(input int cause, input int unsigned at);
+    if (cycle >= at) fail($sformatf("bench: edge %0d passed before the upset of the %s", at, cause_name[cause]));
+    while (cycle < at) begin
+      @(posedge core_clk);
+      #0.2;
+    end
+    case (cause)
+      1: begin
+        old_fault = dut.u_dout.u_copy[1].fault;
+        force dut.u_dout.u_copy[1].fault = ~old_fault;
+      end
+      2: begin
+        old_marks = dut.u_seq.faulted_b;
+        force dut.u_seq.faulted_b = old_marks ^ 2'b01;
+      end
+      3: begin
+        old_tag = dut.u_lane[5].u_lane.tag_b;
+        force dut.u_lane[5].u_lane.tag_b = old_tag ^ 18'h1;
+      end
+      4: begin
+        old_loading = dut.u_keystore.slot_loading_b;
+        force dut.u_keystore.slot_loading_b = old_loading ^ (32'h1 << 9);
+      end
+      5: begin
+        old_ready = dut.u_din.din_ready_b;
+        force dut.u_din.din_ready_b = ~old_ready;
+      end
+      default: fail($sformatf("bench: no upset for cause %0d", cause));
+    endcase
+    #(CORE_PERIOD - 0.4);
+    case (cause)
+      1: release dut.u_dout.u_copy[1].fault;
+      5: release dut.u_din.din_ready_b;
+      default: ;
+    endcase
+    #0.4;
+    case (cause)
+      2: begin
+        force dut.u_seq.faulted_b = old_marks;
+        release dut.u_seq.faulted_b;
+      end
+      3: begin
+        force dut.u_lane[5].u_lane.tag_b = old_tag;
+        release dut.u_lane[5].u_lane.tag_b;
+      end
+      4: begin
+        force dut.u_keystore.slot_loading_b = old_loading;
+        release dut.u_keystore.slot_loading_b;
+      end
+      default: ;
+    endcase
+  endtask
+
+  // upsets of several units whose alarms come at edge `at`
+  task automatic upsets_for_edge(input logic [5:0] causes, input int unsigned at);
+    for (int c = 1; c < CAUSES; c++) begin
+      if (causes[c]) begin
+        fork
+          automatic int cause = c;
+          upset_at(cause, at - latency[cause]);
+        join_none
+      end
+    end
+    while (cycle < at + 2) @(posedge core_clk);
+    wait_cycles(1);
+  endtask
+
+  // the alarm is cleared and must stay low, which shows that no copy still differs
+  task automatic clear_alarm(input string what);
+    reg_write(ADDR_ALARM_CLEAR, 32'h1);
+    wait_cycles(2);
+    if (alarm_now) fail($sformatf("%s: alarm still high after ALARM_CLEAR", what));
+    wait_cycles(30);
+    if (alarm_now || alarm_fall < alarm_rise) fail($sformatf("%s: alarm rose again after ALARM_CLEAR", what));
+  endtask
+
+  task automatic bring_up();
+    logic [31:0] value;
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    trng_rst_n = 1'b0;
+    din_valid = 1'b0;
+    din_data = '0;
+    din_beat = '0;
+    din_tag = '0;
+    key_valid = 1'b0;
+    key_data = '0;
+    key_slot = '0;
+    key_round = '0;
+    key_beat = '0;
+    cfg_req = 1'b0;
+    cfg_we = 1'b0;
+    cfg_addr = '0;
+    cfg_wdata = '0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    #150.0;
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    @(negedge trng_clk);
+    trng_rst_n = 1'b1;
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    wait_cycles(2);
+    watching = 1'b1;
+    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    expect_cause(6'h00, "reset");
+    load_key(KEY_SLOT, int'(kat_keyidx[0]));
+    while (din_ready !== 1'b1) @(posedge core_clk);
+  endtask
+
+  // each cause alone, at the alarm's edge
+  task automatic single_causes();
+    logic [31:0] count;
+    logic [31:0] status;
+    int unsigned at;
+    for (int c = 0; c < CAUSES; c++) begin
+      reg_read(ADDR_FAULT_COUNT, count);
+      if (c == 0) begin
+        output_fault();
+        latency[0] = 0;
+      end else begin
+        at = cycle + 4;
+        upset_at(c, at);
+        wait_cycles(8);
+        latency[c] = int'(alarm_rise) - int'(at);
+        if (alarm_rise <= at || latency[c] > 4) fail($sformatf("%s: alarm rose %0d cycles after the upset", cause_name[c], latency[c]));
+      end
+      if (cause_rise[c] != alarm_rise || !alarm_now)
+        fail($sformatf("%s bit rose in cycle %0d, the alarm in cycle %0d", cause_name[c], cause_rise[c], alarm_rise));
+      expect_cause(6'(1 << c), cause_name[c]);
+      expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, $sformatf("FAULT_COUNT after the %s", cause_name[c]));
+
+      // writes that leave the bit, then the clear, which leaves alarm, FAULT_COUNT and STATUS
+      reg_write(ADDR_ALARM_CAUSE, 32'h0);
+      reg_write(ADDR_ALARM_CAUSE, ~(32'h1 << c));
+      expect_cause(6'(1 << c), $sformatf("%s after writes of 0 to its bit", cause_name[c]));
+      reg_read(ADDR_STATUS, status);
+      reg_write(ADDR_ALARM_CAUSE, 32'h1 << c);
+      expect_cause(6'h00, $sformatf("%s cleared", cause_name[c]));
+      if (!alarm_now) fail($sformatf("alarm fell on the clear of the %s bit", cause_name[c]));
+      expect_reg(ADDR_STATUS, 32'h1F, status, $sformatf("STATUS after the clear of the %s bit", cause_name[c]));
+      expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, $sformatf("FAULT_COUNT after the clear of the %s bit", cause_name[c]));
+      clear_alarm(cause_name[c]);
+    end
+  endtask
+
+  // two or five causes at one edge, then a clear of one bit at a time
+  task automatic several_causes();
+    logic [5:0] left;
+    logic [31:0] count;
+    int order [CAUSES];
+    order = '{3, 0, 5, 1, 4, 2};
+    upsets_for_edge(6'b100010, cycle + 8);
+    if (cause_rise[1] != alarm_rise || cause_rise[5] != alarm_rise) fail("output sequencers and input port: bits and alarm at different edges");
+    expect_cause(6'b100010, "output sequencers and input port at one edge");
+    reg_write(ADDR_ALARM_CAUSE, 32'h3F);
+    clear_alarm("output sequencers and input port");
+    upsets_for_edge(6'b011000, cycle + 8);
+    if (cause_rise[3] != alarm_rise || cause_rise[4] != alarm_rise) fail("lanes and key store: bits and alarm at different edges");
+    expect_cause(6'b011000, "lanes and key store at one edge");
+    reg_write(ADDR_ALARM_CAUSE, 32'h3F);
+    clear_alarm("lanes and key store");
+    reg_read(ADDR_FAULT_COUNT, count);
+    upsets_for_edge(6'b111110, cycle + 8);
+    for (int c = 1; c < CAUSES; c++)
+      if (cause_rise[c] != alarm_rise) fail($sformatf("all five copies: the %s bit rose in cycle %0d, the alarm in %0d", cause_name[c], cause_rise[c], alarm_rise));
+    expect_cause(6'b111110, "all five copies at one edge");
+    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, count + 1, "FAULT_COUNT after five mismatches at one edge");
+    output_fault();
+    expect_cause(6'b111111, "every cause");
+    left = 6'b111111;
+    for (int i = 0; i < CAUSES; i++) begin
+      reg_write(ADDR_ALARM_CLEAR, 32'h1);
+      expect_cause(left, $sformatf("ALARM_CLEAR with cause bits %b", left));
+      reg_write(ADDR_ALARM_CAUSE, 32'h1 << order[i]);
+      left[order[i]] = 1'b0;
+      expect_cause(left, $sformatf("after the clear of the %s bit", cause_name[order[i]]));
+    end
+    clear_alarm("after every cause");
+  endtask
+
+  // A clear of all five copy bits, started from cfg_clk edges a whole number of repeats apart, takes
+  // effect at edges that many repeats apart. Each bit's event comes one edge before the clear's, at
+  // the same edge, or one after, in turn.
+  task automatic clear_beside_events();
+    logic [31:0] rdata;
+    int unsigned first_edge;
+    int unsigned clear_edge;
+    int unsigned edge_now;
+    int unsigned rise_before [CAUSES];
+    logic [5:0] expected;
+    int shift [CAUSES];
+    int k;
+    upsets_for_edge(6'b111110, cycle + 8);
+    first_edge = cfg_cycle + 3;
+    access_from_edge(first_edge, 1'b1, ADDR_ALARM_CAUSE, 32'h3E, rdata);
+    clear_edge = cause_fall[1];
+    for (int c = 2; c < CAUSES; c++)
+      if (cause_fall[c] != clear_edge) fail($sformatf("a clear of five bits: the %s bit fell in cycle %0d, the output sequencers' in %0d", cause_name[c], cause_fall[c], clear_edge));
+    clear_alarm("before the clears beside events");
+
+    for (int trial = 0; trial < 3; trial++) begin
+      upsets_for_edge(6'b111110, cycle + 8);
+      clear_alarm("bits set before a clear beside events");
+      k = int'(cycle + 40 - clear_edge) / CORE_REPEAT + 1;
+      edge_now = clear_edge + k * CORE_REPEAT;
+      expected = '0;
+      for (int c = 1; c < CAUSES; c++) begin
+        shift[c] = (c + trial) % 3 - 1;
+        rise_before[c] = cause_rise[c];
+        expected[c] = shift[c] >= 0;
+        fork
+          automatic int cause = c;
+          automatic int unsigned at = edge_now + shift[c] - latency[c];
+          upset_at(cause, at);
+        join_none
+      end
+      access_from_edge(first_edge + k * CFG_REPEAT, 1'b1, ADDR_ALARM_CAUSE, 32'h3E, rdata);
+      wait_cycles(4);
+      if (alarm_rise != edge_now - 1) fail($sformatf("alarm rose in cycle %0d, expected %0d", alarm_rise, edge_now - 1));
+      for (int c = 1; c < CAUSES; c++) begin
+        case (shift[c])
+          -1: if (cause_fall[c] != edge_now) fail($sformatf("%s event one edge before the clear: the bit fell in cycle %0d, expected %0d", cause_name[c], cause_fall[c], edge_now));
+          0: if (cause_fall[c] > rise_before[c]) fail($sformatf("%s event at the clear's edge: the bit fell in cycle %0d", cause_name[c], cause_fall[c]));
+          default: if (cause_fall[c] != edge_now || cause_rise[c] != edge_now + 1)
+            fail($sformatf("%s event one edge after the clear: the bit fell in cycle %0d and rose in %0d, expected %0d and %0d",
+                           cause_name[c], cause_fall[c], cause_rise[c], edge_now, edge_now + 1));
+        endcase
+      end
+      expect_cause(expected, $sformatf("clear beside events, turn %0d", trial));
+      reg_write(ADDR_ALARM_CAUSE, 32'h3F);
+      clear_alarm("after a clear beside events");
+    end
+  endtask
+
+  // cfg_rst_n alone keeps every bit, core_rst_n clears them all
+  task automatic resets();
+    upsets_for_edge(6'b111110, cycle + 8);
+    output_fault();
+    expect_cause(6'b111111, "before the resets");
+    @(negedge cfg_clk);
+    #2.0;
+    cfg_rst_n = 1'b0;
+    #61.0;
+    cfg_rst_n = 1'b1;
+    repeat (10) @(posedge cfg_clk);
+    if (cause_now !== 6'b111111) fail($sformatf("cause bits %b after cfg_rst_n alone", cause_now));
+    expect_cause(6'b111111, "after cfg_rst_n alone");
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    #130.0;
+    core_rst_n = 1'b1;
+    wait_cycles(4);
+    expect_cause(6'b000000, "after core_rst_n");
+  endtask
+
+  initial begin : main
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
+    $readmemh({cases_dir, "/kat_keys.hex"}, kat_keys);
+    $readmemh({cases_dir, "/kat_blocks.hex"}, kat_blocks);
+    $readmemh({cases_dir, "/kat_keyidx.hex"}, kat_keyidx);
+    for (int c = 0; c < CAUSES; c++) begin
+      cause_rise[c] = 0;
+      cause_fall[c] = 0;
+      latency[c] = 0;
+    end
+    bring_up();
+    single_causes();
+    several_causes();
+    clear_beside_events();
+    resets();
+    $display("SUMMARY test=cause cycles=%0d errors=%0d", cycle, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%0d checks failed", errors);
+    end
+    $finish(0);
+  end
+
+endmodule
