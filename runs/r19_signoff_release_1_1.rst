Run 19: make signoff of releases 1.0 and 1.1 from a clean checkout
==================================================================

``make -k -j2 signoff SIGNOFF_RUN_ARGS=--record FAULT_NETLIST_THREADS=3`` ran in a clean clone of
commit 8b45409 in ``/tmp``. It rebuilt release 1.0 from the checkout, signed it off, and then built
and signed off release 1.1, the ECO of run 18, in 94 minutes. Both sign-offs passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 350 s
   PASS  frozen       4 of 4 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  lvs          11 of 11 items passed, 1675 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chirk_aes_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``chirk_aes`` (1.0)
     - ``chirk_aes_eco`` (1.1)
   * - setup slack, slow corner
     - +0.2326 ns
     - +0.2326 ns
   * - hold slack, fast corner
     - +0.0859 ns
     - +0.0860 ns
   * - synthesized cells
     - 81,679
     - 81,475
   * - cell area
     - 2.0007 mm2
     - 2.0072 mm2
   * - power
     - 164.87 mW
     - 164.93 mW
   * - cells added, removed, resized, moved
     -
     - 550, 0, 0, 0
   * - nets rerouted
     -
     - 346
   * - routed DEF, SHA-256
     - ``f9bbef82...``, as run 16
     - ``895c1203...``, as run 18

The clone stood outside the folder that holds the lock, so ``lock`` had nothing to compare (N/A),
and ``--record`` wrote the figures instead of comparing them. The lock check passes in the working
checkout for both configurations, and the recorded rows of ``chirk_aes`` are unchanged from run 13;
those of ``chirk_aes_eco`` are new and committed.

The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - equivalence of the final netlist with the RTL
     - EQUIVALENT
     - EQUIVALENT, with the patched RTL (rerun, below)
   * - cell audit, four-state run, scan shift (29 chains), cone check, control copies, floorplan,
       clock report
     - pass
     - pass (rerun, below)
   * - scan share check
     - 0 of 14,798 links join two shares
     - 0 of 14,804; self-test fails all three bad netlists, the cause flip-flop behind share a0
       among them
   * - fault campaign on the RTL
     - PASS, 7,455 runs
     - FAIL: 7,455 runs, 0 wrong without ``dout_fault``, 0 hangs, and 7 alarms with ALARM_CAUSE 0
   * - fault campaign on the final netlist
     - PASS, 5,474 runs
     - PASS, 5,474 runs, none with ALARM_CAUSE 0; self-test fails its four runs as it must
   * - hand-off views and their checks
     - pass (8 slacks, 126 arcs, 16 views)
     - pass (8 slacks, 126 arcs, 16 views); the abstract is byte-identical to 1.0's

Two things failed. ``eco-checks`` stopped at the equivalence check, which read the checks' own copy
of the restricted Liberty before make had written it, since under ``-j`` nothing ordered the two.
Commit c582bd1 gives the check that dependency, and ``make eco-checks`` in the same clone at that
commit then passed every check in 4 minutes without rebuilding the layout (same DEF).

The RTL fault campaign of 1.1 fails by its own judgement: in the seven runs that flip
``u_check.alarm`` itself, one at each point, the alarm rises with no cause, so ALARM_CAUSE reads
0. Every other run keeps its 1.0 class. No cause bit describes an upset of the alarm flip-flop, and
the interface now says that ``alarm`` with ALARM_CAUSE at 0 points at it. The miss stays listed
(README); meeting the judgement would need a seventh cause bit, which the specification does not
have. The netlist campaign flips only the paired control copies, so it does not flip the alarm
flip-flop and passes.

Mutants: 1.0's draw left 7, 32 and 93 (its proof decided 2), as in run 17. 1.1's draw left 7, 93
and 92. The testbench's run of the same check proved 92 equivalent, and in this run and run 18 the
proof did not decide it within its budget.

CI on a clean clone of commit 8b45409, run beside this sign-off on the same machine, passed all 25
targets in 37.7 minutes, and on commit 9ed5038 alone in 34.8 minutes (run 20), against 24 to 32
minutes for the 24 targets before 1.1. The patched benches and synthesis add about five minutes.

Not checked in this run: the lock (above), the kit's extra DRC rules and density (run 16), the
inside of the SRAMs, glitch power.
