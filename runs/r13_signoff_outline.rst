Run 13: whole sign-off on the 5.05 mm2 outline
==============================================

``make -k -j2 signoff SIGNOFF_RUN_ARGS=--record`` ran in a clean clone of commit 12463dd beside the
lock folder, so the lock was compared, and rebuilt everything from the checkout: synthesis (81,679
cells), the layout to GDS in about six minutes, the sign-off command on 12 cores, the project's
final checks, both fault campaigns and the hand-off views, 64 minutes in all with two jobs side by
side. The sign-off passed every check and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 401 s
   PASS  slack        39 of 39 items passed, 422 s
   PASS  rtl          7 of 7 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  gatesim      24 of 24 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1551 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  lvs          11 of 11 items passed, 1897 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=81679 die_area_um2=5.0397e+06 cell_area_um2=2.0007e+06 power_mw=164.87
   setup_slack_ns=0.2326 hold_slack_ns=0.085876 latency_spread_cycles=0 die_aspect_ratio=1.4995
   SIGNOFF PASS chirk_aes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 11
     - run 13
   * - die
     - 2,796.48 x 1,867.32 um, 5.22 mm2
     - 2,748.96 x 1,833.30 um, 5.04 mm2
   * - utilization (``scripts/utilization.py``)
     - 59.72%
     - 62.24%
   * - setup, slow corner (sign-off)
     - +0.009 ns
     - +0.233 ns
   * - hold (sign-off)
     - +0.108 ns
     - +0.086 ns
   * - setup and hold in the flow (slow max RC, fast min RC)
     - +0.025 ns (nominal RC), +0.115 ns
     - +0.083 ns, +0.055 ns
   * - synthesized cells
     - 81,444
     - 81,679
   * - routed cell area
     - 1.984 mm2
     - 2.001 mm2
   * - power, sustained workload, typical corner
     - 158.1 mW
     - 164.9 mW
   * - static IR drop, worst rail
     - passed (not recorded)
     - 0.27% (VSS), 0.12% (VDD), of 3%
   * - wire length
     - 8.01 m
     - 8.59 m
   * - scan links joining two shares
     - 5,016 of 14,798 (run 12 placement)
     - 0

The worst setup path is now an input path, ``din_valid`` and ``din_beat`` into ``u_din.beat_data``
(+0.233 ns), and the worst register-to-register path an SRAM read into ``bank_word``. The old worst
path, the round-mux select into a lane's XR register, no longer appears among the worst. The flow
reads its slow corner 0.15 ns below the sign-off, mostly on those input paths, because it reads
the constraints before the extracted wires and so takes the port budgets' reference register on
estimates. Hold agrees within 0.03 ns.

DR-4: ``din_ready`` has +2.02 ns and ``key_ready`` +1.26 ns of setup slack against their 2.9 and
3.2 ns budgets at the slow corner, and +0.43 and +0.58 ns of hold at the fast corner.

Final checks and campaigns
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the final netlist with the RTL, scan held off
     - equivalent, exit 0
   * - cell audit, control copies, floorplan
     - pass; utilization 62.24%, 29 chains of 66 to 555 flip-flops
   * - four-state run of the final netlist, scan shift through every chain
     - pass, pass
   * - cone check of the final netlist
     - pass, 18,303 endpoints, 0 with an extra member
   * - scan links against the share classes
     - pass, 0 of 14,798 links join two shares
   * - fault campaign on the RTL, 1,065 bits at 7 points
     - 7,455 runs: 2,286 masked, 2,853 alarm only, 2,316 detected, 0 detected without alarm, 0 hung,
       0 wrong (931 s)
   * - fault campaign on the final netlist, 782 bits at 7 points
     - 5,474 runs: 474 masked, 2,768 alarm only, 2,232 detected, 0 detected without alarm, 0 hung,
       0 wrong (3,442 s on two processes)

The hand-off views failed their SDC check:

.. code-block:: text

   func   fast_1p32V_m40C  setup     2.0547    2.0666  +0.0119  FAIL
   shift  fast_1p32V_m40C  setup    25.0412   25.0531  +0.0119  FAIL

The one SDC of each mode was resolved at the slow corner, while the port budgets take the register
nearest the mean clock arrival at each corner, another register at the fast corner. Commit 2bfda86
writes an SDC for each mode and timed corner. On this run's layout, ``make views views-selftest``
then passed, with all eight slacks equal to the project's to 1 ps, the Liberty arcs within their
tolerance and the audit clean. ``make -k`` ran everything else to its end, so nothing else was
left out.

The mutant check's draw follows the RTL, which changed at commit 00b29de. It leaves survivors 2
(lane 7's set A write enable of one chain without the chain index), 7 and 93, and mutant 32 is no
longer drawn. Mutant 2 changes no port: every register that it writes wrongly is rewritten before
it is read, which a lockstep simulation of the real and mutated RTL over all twelve bench runs
confirmed (0 port differences in 916,537 samples, ``tb/README.rst``). The check's own proof, which
has a time limit, called the same mutant equivalent in the sign-off of ec3398b (run 12), where it
then drew 33 mutants, and left it undecided here under a heavier load, where it drew 32.

Not checked in this run: the kit's extra DRC rules and density (``[decks] extra_rules = false``),
the inside of the SRAMs (black boxes in DRC and LVS), and glitch power. The RTL-to-netlist
comparison of the sign-off rests on 20,000 random cycles for 191 of its 47,905 compare points; the
project's equivalence check of the final netlist proves all of them.
