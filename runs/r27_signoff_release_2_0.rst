Run 27: make signoff of release 2.0 from a clean clone
======================================================

``make -k -j3 signoff SIGNOFF_RUN_ARGS=--record`` ran in a clean clone of commit b053bb0 beside the
lock folder, with an empty HOME and an empty build folder. It rebuilt releases 1.0, 1.1 and 1.2
and the 170 MHz grade from the checkout, ran the four sign-offs one after another and the
project's checks on each, and ended with make's last line after 116 minutes:

.. code-block:: text

   SIGNOFF PASS chirk_aes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes_170: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: the sign-off command and the project's checks finished on 1.0, 1.1, 1.2 and the 170 MHz grade
   real    116m5.524s

The lock was compared in all four (``PASS lock``). With ``--record`` the record check writes the
figures instead of comparing them, and the rewritten ``runs/signoff.csv`` is byte-identical to the
committed one, so every figure of runs 24 and 26 came out again. The final DEFs equal those of the
working checkout: 1.0 ``f9bbef82...``, 1.1 ``97f104ea...`` and 1.2 ``e0eff898...`` as in run 24, and
the grade ``16597eb1...`` as in run 26, with the grade's synthesized netlist ``21cc389f...``.

The grade's figures:

.. code-block:: text

   figures: bench_block_interval_cycles=100 bench_latency_cycles=203 synth_cells=81865
   die_area_um2=5.1009e+06 core_area_um2=5.0015e+06 cell_area_um2=2.0279e+06 power_mw=187.91
   period_ns=5.88 setup_slack_ns=0.16366 hold_slack_ns=0.095867 latency_spread_cycles=0
   die_aspect_ratio=1.4991

Project checks
--------------

The same make ran, on each of the four designs, the equivalence of the final netlist with its RTL,
the cell audit, the control copies, the floorplan check (62.24% for 1.0, 62.37% for 1.1 and 1.2,
62.03% for the grade), the clock report, the four-state run, the scan shift through all 29 chains,
the cone check, the scan share check and its self-test, and the hand-off views with their checks
(16 views each) and self-test. All passed. The grade's clock report gives the late group's offset
as in run 26. Release 1.0's views matched run 24's digests (``check-digests: PASS, 16 files``).
1.2's base check, pruning self-test and mask list passed, the mask list with the shapes of run 24.

Fault campaigns, all with no run in a failing class:

.. list-table::
   :header-rows: 1

   * - design
     - RTL runs
     - final netlist runs
   * - 1.0
     - 7,455
     - 5,474
   * - 1.1
     - 7,469
     - 5,474
   * - 1.2
     - 7,469
     - 5,474
   * - 2.0
     - 7,469
     - 5,474

The self-tests of the campaigns failed as they must: ``dout_fault`` tied low in each netlist
(4 runs judged FAIL), and 1.2's final clears on 1.1's RTL and netlist.

The mutant check's proofs settled a different draw from run 24's for 1.2, so its survivors are
7, 32 and 93 in this run, as are 1.0's and the grade's; 1.1's are 7 and 93.

Not checked in this run
-----------------------

As in run 24: the kit's extra and density DRC rules, the inside of the SRAMs and glitch power.
