Runs
====

Every run below was made from a clean clone of the commit named, with the make targets of the
Makefile, but run 16, made in an unmodified checkout with an empty build folder, runs 18, 20 and
23, made in the working checkout, and the first part of run 24, made there too before its
clean-clone sign-off. Runs 18 to 20 are of release 1.1 (``chirk_aes_eco``), runs 23 and 24 of
release 1.2 (``chirk_aes_metal``), runs 26 and 27 of the 170 MHz grade (``chirk_aes_170``) and
runs 28 and 29 of releases 1.3 (``chirk_aes_155``) and 2.1 (``chirk_aes_170``) unless the row says
otherwise; runs 25, 26 and 28 were made in the working checkout. Timing is at slow_1p08V_125C with 5% derates and 200 ps of setup uncertainty, and hold is
the worst at the fast corner. Placement timing uses ideal clocks, so hold is not judged before the
clock tree. Figures of the whole sign-off are the sign-off command's, on extracted parasitics; the
others are the flow's. Area is the standard-cell area of the stage, without the 1.074 mm2 of SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 1
     - c6d9b4f
     - synthesis
     - +0.086 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - 1.502
     - :doc:`r01_trial_synthesis`
   * - 2
     - c6d9b4f
     - placement
     - +0.066
     - 0
     - not judged
     - 0 (global route estimate)
     - not run
     - 1.851
     - :doc:`r02_first_placement`
   * - 3
     - c6d9b4f
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - :doc:`r03_bench_and_mutants`
   * - 4
     - 4af5d7e
     - fault campaign on the RTL
     -
     -
     -
     -
     -
     -
     - :doc:`r04_fault_campaign`
   * - 5
     - 4af5d7e
     - global route (stopped)
     - +0.075 (placement)
     - 0
     - not judged
     - 1 gcell edge
     - not run
     -
     - :doc:`r05_first_route`
   * - 6
     - 3b78251
     - whole sign-off
     - -0.065
     - -0.086
     - +0.125
     - 0
     - 0
     - 1.960
     - :doc:`r06_first_signoff`
   * - 7
     - d0f08ec
     - routing (two attempts)
     - +0.014 (flow)
     - 0
     -
     - 15 gcell edges, then stopped
     -
     -
     - :doc:`r07_setup_attempts`
   * - 8
     - d0f08ec
     - whole sign-off, figures recorded
     - -0.065
     - -0.086
     - +0.125
     - 0
     - 0
     - 1.960
     - :doc:`r08_signoff_record`

   * - 9
     - bb53644
     - routing and slack; fault campaign
     - +0.009
     - 0
     - +0.108
     - 0 (2 edges at their track count)
     - 0 (router)
     - 1.984
     - :doc:`r09_fault_and_setup_fixes`
   * - 10
     - 5b1b61d
     - whole sign-off
     - +0.009
     - 0
     - +0.108
     - 0
     - 0
     - 1.984
     - :doc:`r10_whole_signoff`
   * - 11
     - b909a5f
     - whole sign-off, figures recorded, final checks
     - +0.009
     - 0
     - +0.108
     - 0
     - 0
     - 1.984
     - :doc:`r11_signoff_record`
   * - 12
     - 00b29de to ec3398b
     - thirteen layouts judged at global route; whole sign-off of ec3398b
     - +0.106 (flow, max RC)
     - 0
     - +0.069 (flow, min RC)
     - 33 gcell edges at first, then 0
     - 0
     - 2.005
     - :doc:`r12_outline_attempts`
   * - 13
     - 12463dd
     - whole sign-off, figures recorded, final checks, both fault campaigns, views
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.001
     - :doc:`r13_signoff_outline`
   * - 14
     - 2bfda86
     - release run on the build of run 13
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.001
     - :doc:`r14_release`
   * - 15
     - c27a629
     - ``make signoff`` from a clean checkout, end to end
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.001
     - :doc:`r15_make_signoff`
   * - 16
     - cf1dd93, 2b62c10
     - the release layout rebuilt; DRC with the kit's extra rules (pass) and density rules (fail,
       no fill); flow timing on extracted wires
     - +0.160 (flow)
     - 0
     - +0.055 (flow)
     - 0
     - 0
     - 2.001
     - :doc:`r16_drc_rules_and_flow_timing`
   * - 17
     - 5d746e5
     - ``make signoff`` from a clean checkout, end to end, on the new machine
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.001
     - :doc:`r17_make_signoff`
   * - 18
     - working checkout at 3c2f007
     - release 1.1: the alarm cause ECO on 1.0's database, and its whole sign-off (all but the
       record of the new name)
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r18_eco_alarm_cause`
   * - 19
     - 8b45409, c582bd1
     - ``make signoff`` of 1.0 and 1.1 from a clean checkout; both SIGNOFF PASS
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r19_signoff_release_1_1`
   * - 20
     - working checkout at 9ed5038
     - release 1.1's whole sign-off with the lock and the record compared; SIGNOFF PASS
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r20_signoff_1_1_lock_record`
   * - 21
     - working tree from 2ec0369 to ac131e7; clean clone of 04f0826
     - the alarm in three copies (RTL fault campaign of 1.1 passes), spare flip-flop trial
       (rejected by three checks), clean-clone sign-off: 1.0 SIGNOFF PASS, 1.1 FAIL on the port
       register skew of the new clock leaf, then a leaf buffer of their own
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r21_alarm_copies`
   * - 22
     - clean clone of ac131e7
     - ``make signoff`` of 1.0 and 1.1 with the lock; both SIGNOFF PASS, every project check on
       both passes
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r22_signoff_release_1_1`
   * - 23
     - working tree from 3c842ba to the release 1.2 commit
     - release 1.2 as a metal-only ECO on 1.1 (11 spares, seven masks); sign-off FAIL on slew of
       one cause net (0.799 ns, pending) and on the rerouted-net bound, every other check and the
       project's checks pass
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r23_metal_eco`
   * - 24
     - clean clone of 6751267 (the release 1.2 commit), and its working tree from 1d086f4
     - the 1.2 route's loops over the Metal5 trunks removed (slew 0.7048 ns); SIGNOFF PASS for
       ``chirk_aes_metal``, ``chirk_aes_eco`` and ``chirk_aes`` from one clean clone, the lock
       compared, and every project check on all three
     - +0.233
     - 0
     - +0.086
     - 0
     - 0
     - 2.007
     - :doc:`r24_metal_loops`
   * - 25
     - working tree of aaa97ad (release 1.2's final layout, unchanged)
     - timing of release 1.2's routed layout at the 170 MHz grade's 5.88 ns, by path class (the
       grade's first record; 883 failing endpoints)
     - -0.341
     - -75.687
     - not judged
     -
     -
     - 2.007
     - :doc:`r25_grade_first_timing`
   * - 26
     - working tree of ddfad75 (``chirk_aes_170``)
     - the 170 MHz grade from synthesis to a closed layout; the sign-off of the working tree
       (SIGNOFF PASS)
     - +0.164
     - 0
     - +0.096
     - 0
     - 0
     - 2.028
     - :doc:`r26_grade_closure`
   * - 27
     - clean clone of b053bb0 (the release 2.0 commit)
     - SIGNOFF PASS for ``chirk_aes_170``, ``chirk_aes_metal``, ``chirk_aes_eco`` and ``chirk_aes``
       from one clean clone, the lock compared, and every project check on all four (116 min)
     - +0.164
     - 0
     - +0.096
     - 0
     - 0
     - 2.028
     - :doc:`r27_signoff_release_2_0`
   * - 28
     - working checkout, 710ee23 to 6ed5818
     - the binding mend; 1.3 and 2.1 built anew, ``SIGNOFF PASS`` for ``chirk_aes_155`` and
       ``chirk_aes_170`` in the working checkout
     - +0.2105 (1.3), +0.2478 (2.1)
     - 0
     - +0.0691 (1.3), +0.0788 (2.1)
     - 0
     - 0
     - 1.997 (1.3), 2.029 (2.1)
     - :doc:`r28_binding_and_grades`
   * - 29
     - clean clone of 6ed5818 (the release 1.3 and 2.1 commit)
     - SIGNOFF PASS for ``chirk_aes_155``, ``chirk_aes_170`` and ``chirk_aes`` from one clean clone, the
       lock compared, with every project check and both fault campaigns on each (228 min)
     - +0.2105 (1.3), +0.2478 (2.1)
     - 0
     - +0.0691 (1.3), +0.0788 (2.1)
     - 0
     - 0
     - 1.997 (1.3), 2.029 (2.1)
     - :doc:`r29_signoff_releases_1_3_2_1`
   * - 30
     - clean clone of e88c650
     - CI alone: ``test: 29 passed, 0 failed`` in 31 min 32 s, with 1.0's and both grades' routed
       checks
     - +0.2326 (1.0), +0.2105 (1.3), +0.2478 (2.1)
     - 0
     - +0.0859 (1.0), +0.0691 (1.3), +0.0788 (2.1)
     - not judged
     - not run
     - 2.001 (1.0), 1.997 (1.3), 2.029 (2.1)
     - :doc:`r30_ci_alone`

``runs/signoff.csv`` is written by the sign-off command's ``--record`` option (run 13, before that
runs 11 and 8). ``runs/route.png`` is the flow's picture of the routed design of run 13
(``make route-picture``), reduced to 1200 pixels and 64 colours with ImageMagick's ``convert``, and
``runs/place.png`` the placed design of the same run (``make place-picture``). ``runs/eco_cells.png``
shows the spares and the patch's cells of the release 1.1 layout of runs 21 and 22, and
``runs/eco_cells_r18.png`` those of run 18 (``make build/eco/layout/eco_cells.png``), as made.
``runs/metal_spares.png`` shows the spares that release 1.2 takes and its new wires
(``make build/metal/layout/metal_spares.png``, run 24, as made), and ``runs/r23_masks.rst``,
``runs/r24_masks.rst`` and ``runs/r23_spares.rst`` are the mask lists of runs 23 and 24 and the
spare inventory of run 23, which run 24 left unchanged, generated by ``make metal-masks`` and
``make metal-spares``. ``runs/grade_route.png`` is the routed 170 MHz grade of run 26
(``make grade-picture``), reduced like ``runs/route.png``, and ``runs/route_155.png`` and
``runs/route_170.png`` are releases 1.3 and 2.1 of run 29 (``make GRADE=155 grade-picture`` and
``make GRADE=170 grade-picture``), reduced the same way.
