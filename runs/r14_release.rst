Run 14: release run
===================

``signoff run signoff/chirk_aes.toml --release`` ran on the build of run 13, in the same clean clone,
after the clone had been brought to commit 2bfda86 and ``make views views-selftest`` had rebuilt
the hand-off views with an SDC for each mode and corner. Commit 2bfda86 changed only the views step
and the equivalence self-test, so the layout, the netlists and the GDS were those of run 13, and the
flow's stages were not run again. The release bars allow no open item, and none was.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 327 s
   PASS  slack        39 of 39 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1221 s
   PASS  lvs          11 of 11 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chirk_aes: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that run 13 wrote to ``runs/signoff.csv``,
and all 19 agreed. The run took 23 minutes on 12 cores.

``make views views-selftest`` on the same build:

.. code-block:: text

   check_sdc_views: PASS, 8 slacks compared
   check_liberty_views: PASS, 126 arcs compared
   views-selftest: the checks failed on each bad view, as they must

What the sign-off noted and did not judge, as in run 13: the kit's extra DRC rules and density
(the command leaves the extra rules out of a release of over 10,000 cells), the inside of the SRAMs,
glitch power, and 191 of 47,905 RTL-to-netlist compare points that rest on random cycles. The
mutant check drew 33 mutants this time, its proof having decided mutant 2 equivalent, and left
survivors 7, 32 and 93, each explained in ``tb/README.rst``.
