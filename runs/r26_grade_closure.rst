Run 26: the 170 MHz grade from a fresh synthesis to a closed layout
===================================================================

The grade was synthesized at 5.88 ns from release 1.2's RTL and laid out by 1.0's stage scripts
with its own constraints (``constraints/func_170.sdc``) and settings (``flow/settings_170.tcl``),
in ``build/grade`` of the working checkout. Each attempt below ran the whole flow from the stage
that changed, about seven minutes from the floorplan to the final database. Run 25 had counted
three failing classes on release 1.2's layout at 5.88 ns: the SRAM reads into the bank and pool
registers, the ``din_valid`` and ``din_beat`` inputs, and the alarm output. The same three came
back on the grade's own layout, and each was closed at its cause.

Timing below is the flow's at the slow corner. The flow reads the restricted cell views, whose
input capacitance ranges make it up to 0.11 ns slower than the sign-off on port paths (run 25).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - step
     - change
     - stage reached
     - worst setup (ns)
     - what failed
   * - a
     - synthesis at 5.88 ns, 82,984 cells
     - placement
     - -0.602 (TNS -268.3)
     - ``u_din.beat_data`` from ``din_beat`` (509 endpoints), ``bank_word`` (704, -0.32),
       ``reseed_data`` (32, -0.28)
   * - b
     - din patch, expected beats decoded from the registers
     - placement
     - -0.237 (TNS -64.4)
     - the SRAM reads alone, at ideal clocks
   * - c
     - 1.0's tree, macros one stage early
     - clock tree
     - -0.288
     - ``bank_word`` (-0.28), ``reseed_data`` (-0.29), ``beat_data`` (-0.14, clocked 0.28 ns
       before the mean)
   * - d
     - the late group: a delay cell and a buffer on each leaf of the read registers
     - clock tree
     - -0.184
     - ``beat_data`` (113 endpoints, -0.13)
   * - e
     - din patch, the buffer's load enable dropped
     - clock tree
     - -0.029
     - a few ``beat_data`` endpoints
   * - f
     - placement timed with the planned offset of 0.45 ns
     - global route
     - +0.048 after repair
     - one gcell edge over capacity after the repair, at (1714, 187) um in the south band's
       channel, at the mouth of its east gap
   * - g
     - channels of 130 um instead of 120
     - final
     - +0.009, hold +0.089
     - the sign-off's port skew: two chains began or ended on a bank register of the late group
   * - h
     - growth 1.146, as measured in g
     - global route
     - -0.167 after repair
     - ``beat_data`` enables behind eight to ten buffers
   * - i
     - chain ends off the late group, the alarm's cone beside its pin, growth 1.155 again
     - global route
     - -0.228 after repair
     - ``beat_data`` enables, as in h
   * - j
     - din patch, copies of the beat enables for each group of 16 bits
     - final
     - +0.072, hold +0.085
     - nothing
   * - k
     - the smallest delay cell in the late group, as a trial beside j
     - global route
     - not judged
     - one gcell edge over capacity after the repair

The SRAM reads
--------------

With 1.0's tree the read of every bank into its ``bank_word`` register missed by 0.28 ns and the
pool's read into ``reseed_data`` by 0.29 ns after the clock tree (c), close to run 25's figures on
1.2's layout. Run 25's worst read path, whose slack is +0.2326 ns at 6.45 ns in the sign-off of
run 24, sets the offset at 0.45 ns (``doc/specification.rst``). The clock tree stage now puts a
``sg13g2_dlygate4sd3_1`` and a ``sg13g2_buf_4`` in front of the clock pins of the 736 late registers
on each of the 99 leaves that drive them, after 1.0's one-stage macro move, and placement times
those registers with a latency of 0.45 ns, so that their next stage is repaired before the tree.
The clock report of j gives the group's arrival against the mean of the other ``core_clk``
registers:

.. code-block:: text

   mode    corner group      clock       sinks     min    mean     max  others  offset
   func    slow   late       core_clk      736   2.456   2.618   2.693   1.829   0.789
   func    fast   late       core_clk      736   1.075   1.140   1.175   0.799   0.340

The built offset is larger than the 0.45 ns that the reads need. The trial k with the smallest
delay cell stopped one track short at global route after repair, as f did, so the larger cell
stays. The bank registers' next stage, over the band's read bus into the set's read registers,
keeps +0.895 ns at sign-off.

Two chains of g began or ended on a bank register, which made that register a port register on
the late clock, and the sign-off's port skew failed:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.65403 ns (at most 0.5),
     u_keystore.u_bank[4].bank_word[19]$_DFF_P_/CLK at 2.401, mean 1.747; 2 of 887 port registers over

The scan stitching now gives such an end to the nearest flop of the domain whose move joins no
shares, and the donor chain's own ends stay off the group.

The input stream
----------------

Both copies' beat decodes compared ``din_beat`` with the expected beat registers, and each beat's
enable drove the load enable of 128 buffer registers and the data masks of 128 more, so the path
from ``din_beat`` passed two ``sg13g2_or3_2`` (0.31 and 0.35 ns) and three buffer trees:

.. code-block:: text

   2.907 ^ din_beat[0] (in)
   3.953 v _093074_/X (sg13g2_or3_2)
   4.451 v _093076_/X (sg13g2_or3_2)
   5.347 ^ rebuffer35791/Y (sg13g2_inv_8)
   5.951 ^ u_din.beat_data[128]$_DFF_P_/D (sg13g2_sdfrbpq_2)
  -0.602   slack (VIOLATED)

The patch ``grade/din_take.patch`` changes ``chirk_din`` alone and keeps every cycle count. The
beats that either copy expects are decoded from the registers, so the port signals pass one gate to
each enable (b). The load enable goes, because a half adds nothing unless its beat or its key word
is taken, and the port's enable and data then meet the register's key sum at its last two gates
(e). After the clock tree the buffer's registers were clocked up to 0.28 ns before the mean from
which the budgets count, and the repairs built each beat's enable tree eight to ten buffers deep
(h, i):

.. code-block:: text

   5.64 v _085297_/Y (sg13g2_nand3b_1)
   7.16 ^ rebuffer26284/X (sg13g2_buf_2)
   7.59 ^ u_din.beat_data[30]$_DFF_P_/D (sg13g2_sdfrbpq_2)
  -0.17   slack (VIOLATED)

Each group of 16 bits of a half now takes copies of its own of the beat enables, which synthesis
builds back to the ports and registers and keeps apart, so that no enable drives more than 16
registers (j). The global route's worst setup went from -0.86 to -0.22 ns and detailed routing
ended at +0.072 ns. The grade's synthesis gives 81,877 cells, 24 more than release 1.2's at 6.45 ns.

``key_valid``, which ends at the enable of the key write gate, passes at +0.373 ns at sign-off with
no fix of its own, so no port register is clocked apart.

The alarm and the outline
-------------------------

After timing placement the alarm's three copies and their vote, with the two buffers that
placement left on the port's net, are moved beside the south pin (``pin_placed_ports``); the
sign-off gives the alarm output +1.061 ns, against -0.193 ns on release 1.2's layout in run 25.

The floorplan sizes the core from the grade's netlist with 1.0's growth of 1.155 at 62%. The
growth measured on g was 1.146, and an outline sized with it (h) routed only with the third set
of layer adjustments and missed timing, so 1.0's growth stays. The routed design of j fills
62.03% of its core:

.. list-table::
   :header-rows: 1

   * - design
     - die (um)
     - area (mm2)
     - aspect
     - routed utilization
   * - release 1.2, 155 MHz (run 24)
     - 2748.96 x 1833.30
     - 5.040
     - 1.499
     - 62.37%
   * - grade g (61.58%, first route)
     - 2762.40 x 1844.64
     - 5.096
     - 1.498
     - 61.58%
   * - grade j
     - 2765.28 x 1844.64
     - 5.101
     - 1.499
     - 62.03%

Sign-off of the working checkout
--------------------------------

The layout of j was built again with the grade's own restricted libraries, as CI and
``make signoff`` build it, and came out with the same final DEF (``16597eb1...``) and synthesized
netlist (``21cc389f...``). The sign-off of that layout, run with ``--record``, passed every check:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=81865 die_area_um2=5.1009e+06 cell_area_um2=2.0279e+06 power_mw=187.91
   period_ns=5.88 setup_slack_ns=0.16366 hold_slack_ns=0.095867 latency_spread_cycles=0
   SIGNOFF PASS chirk_aes_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first sign-off of the same layout failed in ``gatesim`` alone, because a make of the trial k
copied the grade's sources afresh while the sign-off read them. The figures went to
``runs/signoff.csv``.

The sign-off's worst setup path by class, at the slow corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - class
     - run 25, 1.2's layout (ns)
     - run 26 (ns)
   * - SRAM read into the bank and pool registers
     - -0.341
     - +0.484
   * - the late group's next stage
     -
     - +0.895
   * - ``din_valid`` and ``din_beat`` inputs
     - -0.318
     - +0.164
   * - ``din_data`` inputs
     -
     - +0.279
   * - ``key_valid`` into the key write gate
     -
     - +0.373
   * - alarm output
     - -0.193
     - +1.061
   * - ``din_ready`` and ``key_ready`` outputs
     -
     - +0.836, +1.061
   * - lanes, linear layer and key adder
     - +0.787
     - +0.467
   * - crossing bounds
     - +3.61
     - +3.878
   * - ``core_rst_n`` bound
     - +1.94
     - +2.798

The project's checks on the same layout passed: equivalence of the final netlist with the grade's
RTL, the cell audit, control copies, floorplan and pin sides (62.03%), the clock report with the
late group, the four-state run, the scan shift through all 29 chains, the cone check, the scan
share check with its self-test, and the hand-off views with their checks (16 views) and
self-test. The RTL fault campaign of the grade ran 7,469 runs with none in a failing class.

Release 1.0 stays as released
-----------------------------

The grade's edits of the shared stage scripts keep 1.0's defaults, and the guard of
``runs/r24_digests_1_0.txt`` compares 1.0's synthesized netlist and final DEF with run 24's. A
scratch clone with ``place_density`` set to 0.61 in ``flow/config.tcl`` failed it, and the same
clone with 0.62 passed:

.. code-block:: text

   check-digests: layout/6_final.def: SHA-256 differs, 7e351e3d19bafa86... against f9bbef82ead6bb3e...
   check-digests: FAIL, 1 differences from runs/r24_digests_1_0.txt
   check-digests: PASS, 1 file of build as in runs/r24_digests_1_0.txt

Clean clones of commits 63d6efb and ddfad75, which hold the grade's flow changes, rebuilt 1.0 with
the final DEF ``f9bbef82...`` and the synthesized netlist ``4e5f57fe...`` of run 24.

CI
--

``make test`` now runs the grade's part in a make of its own beside the releases' tests: the
grade's bench at 5.88 ns, its synthesis, its flow to the final database, the early and routed
sign-off checks and the final netlist's equivalence. A clean clone of commit 9235a63, run by
``.ci/run`` with an empty HOME, passed:

.. code-block:: text

   SIGNOFF PARTIAL chirk_aes_170 (not signed off): 6 passed; ...      (grade_routed)
   equivalence: exit 0: EQUIVALENT (exit 0)                          (grade-eq-final)
   test: 31 passed, 0 failed
   real    30m22.204s

The grade's routed figures in CI equal those of the working checkout (setup +0.16366 ns, hold
+0.095867 ns). For its last 20 minutes the clean-clone sign-off of run 27 ran beside it. A second
rehearsal, of commit 66610ce after run 27 with nothing else running, passed in 23 min 24 s
(``test: 31 passed, 0 failed``).

Not checked in this run
-----------------------

The trial k was stopped at global route and is not judged further. Steps a to k ran in the working
checkout, so the clean-clone sign-off of all four designs is not part of this run.
