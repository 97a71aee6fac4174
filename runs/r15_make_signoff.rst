Run 15: make signoff from a clean checkout
==========================================

``make -k -j2 signoff`` ran in a clean clone of commit c27a629, whose design and scripts are those
of release 1.0 (commit 2bfda86), beside the lock folder. It rebuilt every result from the checkout
and passed end to end in 52 minutes, with no step failing:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chirk_aes: 30 passed; not applicable: frozen, rebuilt, levels, faults
   netlist fault campaign: PASS (0 wrong without dout_fault, 0 runs that could not run)
   check_sdc_views: PASS, 8 slacks compared
   check_liberty_views: PASS, 126 arcs compared
   views-selftest: the checks failed on each bad view, as they must
   signoff: the sign-off command and the project's checks finished; see build/signoff/chirk_aes/report.json

The record check compared every figure with those of run 13 and all agreed, and the routed DEF is
the same file as run 13's (same SHA-256), so the layout is rebuilt exactly. The GDS differs only in
the dates of its library and cell header records: with those records left out, both files give the
same SHA-256. The final checks passed as in run 13 (equivalence of the
final netlist, four-state run, scan shift, cone check, scan share check, clock report, cell audit,
control copies, floorplan at 62.24%), and both fault campaigns gave run 13's classes run for run:
7,455 runs on the RTL (880 s) and 5,474 on the final netlist (2,766 s), none wrong without
``dout_fault``, hung or detected without an alarm.

Not checked in this run: as in run 13 (extra DRC rules and density, the inside of the SRAMs,
glitch power).
