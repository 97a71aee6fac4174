Run 17: make signoff from a clean checkout on the new machine
============================================================

``make -k -j2 signoff`` ran in a clean clone of commit 5d746e5 beside the lock folder, on the
machine that replaced the one of runs 1 to 15. The commits since release 1.0 change the flow's
reports, merge repeated code in the flow and the fault benches, and add the DRC variant targets
(run 16); none changes the design or the layout. The run rebuilt every result from the checkout
and passed end to end in 44 minutes, with no step failing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 230 s
   PASS  lvs          11 of 11 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=81679 die_area_um2=5.0397e+06 cell_area_um2=2.0007e+06 power_mw=164.87
   setup_slack_ns=0.2326 hold_slack_ns=0.085876 latency_spread_cycles=0 die_aspect_ratio=1.4995
   SIGNOFF PASS chirk_aes: 30 passed; not applicable: frozen, rebuilt, levels, faults
   equivalence: exit 0: EQUIVALENT
   scan shares: PASS, 0 of 14798 links join two shares, 0 other problems
   fault campaign: PASS (0 wrong without dout_fault, 0 runs that could not run)
   netlist fault campaign: PASS (0 wrong without dout_fault, 0 runs that could not run)
   check_sdc_views: PASS, 8 slacks compared
   check_liberty_views: PASS, 126 arcs compared
   check_views: PASS, 16 views
   views-selftest: the checks failed on each bad view, as they must

The record check compared every figure with those of run 13 and all 19 agreed. The routed DEF has
the SHA-256 of run 16 (``f9bbef82...``), so the layout is rebuilt exactly on the new machine. The
project's final checks passed as in run 13 (equivalence of the final netlist, four-state run, scan
shift through all 29 chains, cone check, scan share check, clock report, cell audit, control
copies, floorplan at 62.24%). Both fault campaigns wrote results files byte-identical to those of
run 16: 7,455 runs on the RTL (653 s on 4 workers) and 5,474 on the final netlist (2,306 s on 2),
none wrong without ``dout_fault``, hung or detected without an alarm.

The mutant check's proof decided mutant 2 equivalent in this run, so the draw went on to mutant 32,
and the survivors were 7, 32 and 93, as in run 14 (``tb/README.rst``): 28 of 30 caught over all
modules and 19 of 20 in control logic.

Not checked in this run: as in run 13 (the kit's extra DRC rules and density, which run 16 ran
apart, the inside of the SRAMs, glitch power).
