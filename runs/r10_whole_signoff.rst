Run 10: whole sign-off after the fault fixes
============================================

``make signoff`` from a clean clone of commit 5b1b61d rebuilt everything to GDS in about 4 minutes
and ran the sign-off command in 21 minutes on 12 cores. The layout is the same as run 9's (the
final DEF and netlist have the same SHA-256 in both builds). Every check of the design passed. The
record failed, because the figures moved beyond 2% of ``runs/signoff.csv`` (run 8) with the new
RTL, and make stopped there, before the project's final checks. The clone stood where no lock
folder lies beside it, so the lock check was not applicable in this run; run 11 repeats the whole
sign-off with the lock compared and writes the new record.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 222 s
   PASS  gatesim      22 of 22 items passed, 523 s
   PASS  power        5 of 5 items passed, 581 s
   PASS  rtl          7 of 7 items passed, 677 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  lvs          11 of 11 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1076 s
   FAIL  record       18 of 19 items passed, 0 s
         fail excepted_endpoints: 14014, recorded as 13806 (within 0.02)
   figures: synth_cells=81444 die_area_um2=5.2219e+06 cell_area_um2=1.984e+06
   wire_length_um=8.0065e+06 power_mw=158.13 setup_slack_ns=0.009033 hold_slack_ns=0.10837
   timed_endpoints=75125 latency_spread_cycles=0 die_aspect_ratio=1.4976
   SIGNOFF FAIL chirk_aes (not signed off): 28 passed; failed: record

.. list-table:: Against run 6
   :header-rows: 1

   * - figure
     - run 6
     - run 10
   * - setup slack, slow corner
     - -0.065 ns
     - +0.009 ns
   * - hold slack
     - +0.125 ns
     - +0.108 ns
   * - synthesized cells
     - 79,862
     - 81,444
   * - die area
     - 5.166 mm2
     - 5.222 mm2
   * - cell area
     - 1.960 mm2
     - 1.984 mm2
   * - wire length
     - 8.15 m
     - 8.01 m
   * - power, workload, typical corner
     - 158.4 mW
     - 158.1 mW

The mutant check caught 26 of 30 mutants over all modules and 17 of 20 in control logic (the bars
are 26 and 14), with the same seven survivors as the runs before. Two of them were then caught by a
better bench (commit b909a5f, ``tb/README.rst``), and the other five change only mask values or the
power of a clock gate.

Not run in this run: the project's final checks, the fault campaign and the hand-off views, since
make stopped at the record. Run 11 covers them.
