Run 21: the alarm held in three copies
======================================

Run 19 left one check of release 1.1 failing. In the RTL fault campaign the seven runs that flip
``u_check.alarm`` itself raise ``alarm`` with no cause, so ALARM_CAUSE reads 0 and the campaign's
judgement that every alarm leaves a cause bit set fails. This run removes the miss in the design,
rebuilds the ECO, and takes it through a clean-clone sign-off, which found one more fault in the ECO
(the clock leaf of the new flip-flops, below). Run 22 is the sign-off of the result.

Cause and fix
-------------

No cause bit can describe an upset of the alarm flip-flop, because the flip-flop is the alarm. Two
fixes were weighed. A seventh cause bit, set when two copies of the alarm disagree, would change the
register map that the specification of 1.1 gives. Three copies with a majority keep the map, and
they also close a weakness of 1.0 that the campaign does not look for: an upset of the single
flip-flop can clear a real alarm as easily as raise a false one. The second was chosen.

In ``eco/rtl.patch`` the checker holds ``alarm``, ``alarm_b`` and ``alarm_c``. Each takes a new
fault, or the majority of the three unless ALARM_CLEAR is written, and the majority drives the port
and the STATUS bit. The first copy keeps 1.0's name, so that the layout's flip-flop is that copy.
Without an upset the function is 1.0's, and every bench run passes unchanged.

``scripts/eco_match.py`` was given a vote: the routed netlist is simulated with the majority of the
three in place of the alarm flip-flop's output, so that only the two copies are new and every other
register and output keeps its next state. The plan moves the flip-flop's Q to a net of its own and
puts a majority gate (two ``sg13g2_nand2_2`` and an ``sg13g2_o21ai_1``, checked against the Liberty
functions for all eight inputs) on the old net, whose loads (the port path, the STATUS read and the
alarm's own next state) are left as they are. The copies' D pins join the old flip-flop's D net.

.. code-block:: text

   registers added: 8 (u_check.alarm_b, u_check.alarm_c, u_check.alarm_cause[0..5])
   registers voted: 1
     u_check.alarm: u_check.alarm$_DFF_PP0_ drives eco_raw_u_check.alarm, the majority of it,
     u_check.alarm_b and u_check.alarm_c drives net14649
   u_check.alarm_b: 0 cells, joins _066035_
   u_check.alarm_c: 0 cells, joins _066035_
   cells added: 64 (8 sg13g2_sdfrbpq_2, 3 sg13g2_nand2_2, 3 sg13g2_o21ai_1, ...)
   cells removed: 0
   pins moved: 10
   scan: 8 flip-flops after u_check.alarm in chain 5, now 563 flip-flops

``eco/checks.patch`` names the two copies as control registers of the fault campaign and gives them
the alarm's share class. The copy's fault target list is generated from the patched RTL when ``make
eco-src`` makes the copy, rather than patched. The alarm cause bench (``eco/tb.patch``) upsets each
copy, and each pair, for one cycle with the alarm low and high, and checks on every cycle that the
copies agree outside an upset. It was seen to fail on the port taken from one copy, on an OR and an
AND of the copies, on a copy that keeps its own value and on a copy that ignores ALARM_CLEAR
(``tb/README.rst`` of the patched copy).

Results
-------

.. list-table:: RTL fault campaign of 1.1 (``make eco-fault-campaign``)
   :header-rows: 1

   * - class
     - run 19
     - this run
   * - runs
     - 7,455
     - 7,469
   * - masked
     - 2,286
     - 2,307
   * - alarm, no cause
     - 7
     - 0
   * - wrong without ``dout_fault``, hangs, detected without an alarm
     - 0
     - 0
   * - verdict
     - FAIL
     - PASS

All 21 flips of the three copies are masked, with ALARM_CAUSE 0 and no alarm, which adds 21 masked
runs to run 19's 2,286. The 1.0 campaign is unchanged.

The mutant check of the sign-off on the patched RTL, with the draw as it is, caught 29 of 30 and
18 of 20 in control logic, with 7, 92 and 93 surviving as before. The draw put one mutant in the
vote (111, the term ``alarm & alarm_b`` stuck at 0), which the check's proof decided equivalent. The
sign-off's bench may not reach inside the design, and from the ports the three copies always
agree, so a mutant of the vote that the proof does not decide would survive: the vote is checked by
the alarm cause bench alone.

Spare flip-flops (trial)
------------------------

``ECO_SPARE_FLOPS=sg13g2_sdfrbpq_2 make eco ECO_DIR=build/eco_flops`` added one scan flip-flop to
each of the 47 spare clusters, every input (the clock among them) tied low. The project's checks on
that layout:

.. code-block:: text

   cell audit: PASS
   equivalence: exit 0: EQUIVALENT
   netlist four-state: PASS
   FAIL 47 scan flops are in no chain, such as spare_0_0_0_sdfrbpq_2
   scan shift: FAIL (2)
   FAIL flip-flop spare_0_0_0_sdfrbpq_2 has no RTL register
   netlist cones: FAIL (8.3 s)
   FAIL scan data of spare_0_0_0_sdfrbpq_2 comes from constant 0, not a scan flip-flop or scan_in
   scan shares: FAIL, 0 of 14806 links join two shares, 48 other problems (9 s)

Each of the three failures is the check's rule doing its work, and none can be met by a tied spare:
a flip-flop in a chain needs a clock and a scan neighbour. The release therefore keeps gate spares
only, and the sign-off was not run on the trial.

Clean-clone sign-off and the clock leaf
---------------------------------------

``make -k -j2 signoff`` in a clean clone of commit 04f0826 beside the lock folder passed 1.0
(``SIGNOFF PASS chirk_aes: 29 passed``), both RTL campaigns and 1.0's netlist campaign, and failed
1.1 on one item of its clocks check:

.. code-block:: text

   FAIL  port_skew/func/slow_1p08V_125C/core_clk  0.66131 ns (at most 0.5),
         u_check.alarm_c$_DFF_PP0_/CLK at 1.305, mean 1.966; 2 of 886 port registers over
   SIGNOFF FAIL chirk_aes_eco (not signed off): 29 passed; failed: clocks

Setup (+0.2326 ns) and hold (+0.0862 ns) were those of 1.0, with 553 cells added and 348 nets
rerouted. The patch stage had put every new flip-flop on the nearest clock leaf with room, and that
leaf (``clknet_leaf_23_core_clk``, two sinks in 1.0) arrives 0.66 ns before the mean. The cause
flip-flops drive no port, but the alarm's copies do through the vote, so they are port registers.
The same early leaf had also made the 15 hold buffers of run 18. Leaves that arrive within 0.1 or
0.25 ns of the reference and have room lie 850 to 1,700 um from the checker, so choosing among
existing leaves was dropped. The patch stage now copies the reference register's leaf buffer
(``sg13g2_buf_4`` on ``clknet_8_30__f_core_clk``) and puts the copy at the middle of the eight new
flip-flops, which it drives alone. On the extracted layout the reference's clock arrives at 2.051 ns
and the copies' and cause bits' at 2.037 ns. The patch now needs no hold buffers, and its repair
added 13 buffers for slew and fanout on the new nets.

.. list-table:: ECO before and after the leaf (working tree, flow's extraction)
   :header-rows: 1

   * - figure
     - nearest leaf (04f0826)
     - own leaf (ac131e7)
   * - patch cells
     - 64
     - 65, the leaf buffer with them
   * - repair cells
     - 19 (15 hold buffers)
     - 13
   * - hold before the repair, slow / fast
     - -0.087 / -0.105 ns
     - +0.276 / +0.097 ns
   * - flow setup / hold after extraction
     - +0.159 / +0.056 ns
     - +0.159 / +0.056 ns
   * - new flip-flops' clock arrival, slow corner
     - 1.305 ns (reference 2.05 ns)
     - 2.037 ns (reference 2.051 ns)

The project's checks on the new layout (``make eco-checks``) passed. Running the checks and the
scan share self-test as two make targets side by side once failed on their shared copy of the
restricted libraries, so the self-test now runs in the same make as the checks.

CI on a clean clone of 04f0826 with an empty HOME, beside the sign-off, passed all 25 targets in
35.7 minutes.

Not checked in this run: the sign-off of the spare flip-flop trial, and the hand-off views of the
first clean clone, which was stopped after its failure.
