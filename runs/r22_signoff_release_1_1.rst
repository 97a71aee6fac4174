Run 22: sign-off of release 1.1 from a clean clone
==================================================

``make -k -j2 signoff SIGNOFF_RUN_ARGS=--record FAULT_NETLIST_THREADS=3`` ran with an empty HOME in
a clean clone of commit ac131e7 beside the lock folder. It rebuilt release 1.0 from its sources,
signed it off, ran its checks, fault campaigns and views, and then did the same for release 1.1:
the patched copy, its synthesis, the ECO of run 21 on 1.0's final database, and its sign-off. It
took 113 minutes, with a CI rehearsal beside it for part of the time. The routed DEF of 1.1 is
byte-identical to the working tree's build of the same commit (SHA-256 ``97f104ea...``).

.. code-block:: text

   SIGNOFF PASS chirk_aes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed
   pass  port_skew/func/slow_1p08V_125C/core_clk  0.10396 ns (at most 0.5),
         u_keystore.write_round[1]$_DFF_P_/CLK at 1.862, mean 1.966; 0 of 886 port registers over
   frozen figures: cells_added=548 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=335
   SIGNOFF PASS chirk_aes_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock was compared in both sign-offs, and the figures were recorded (``runs/signoff.csv``, the
``chirk_aes_eco`` rows replaced). 1.0's recorded figures did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (this run)
     - 1.1 run 19
     - 1.1 (this run)
   * - setup, slow corner
     - +0.2326 ns
     - +0.2326 ns
     - +0.2326 ns
   * - hold, fast corner
     - +0.0859 ns
     - +0.0860 ns
     - +0.0859 ns
   * - port register skew, slow corner
     - within 0.5 ns
     - within 0.5 ns
     - 0.104 ns
   * - cells added, moved, resized, removed
     -
     - 550, 0, 0, 0
     - 548, 0, 0, 0
   * - nets rerouted
     -
     - 346
     - 335
   * - power
     - 164.87 mW
     - 164.93 mW
     - 164.95 mW
   * - utilization (``scripts/utilization.py``)
     - 62.24%
     - 62.37%
     - 62.37%

.. list-table:: The project's checks
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - equivalence of the final netlist with the RTL
     - EQUIVALENT
     - EQUIVALENT, with the patched RTL
   * - cell audit, four-state run, scan shift (29 chains), cone check, control copies, floorplan,
       clock report
     - pass
     - pass (chain 5 at 563)
   * - scan share check
     - 0 of 14,798 links join two shares
     - 0 of 14,806; the self-test fails all three bad netlists, the cause flip-flop behind share
       a0 among them
   * - fault campaign on the RTL
     - PASS, 7,455 runs
     - PASS, 7,469 runs, none with an alarm that leaves ALARM_CAUSE 0
   * - fault campaign on the final netlist
     - PASS, 5,474 runs
     - PASS, 5,474 runs, none with ALARM_CAUSE 0; the self-test fails its four runs as it must
   * - hand-off views and their checks
     - pass
     - pass (8 slacks, 126 arcs, 16 views); the abstract is byte-identical to 1.0's

Mutants: 1.0's draw left 2, 7 and 93 (92 set aside by the check's rules), as listed in
``tb/README.rst``. 1.1's draw left 7, 92 and 93, and the proof decided 3, 98, 105 and 111 (the
vote's ``alarm & alarm_b`` stuck at 0) equivalent. None of the survivors lies in the new logic.

CI on a clean clone of commit 528cc38 with an empty HOME passed all 25 targets in 38.0 minutes,
run beside this sign-off, and on commit 937eb21 with nothing else running in 41.9 minutes, over
the 30-minute aim. Not checked in this run: the kit's extra DRC rules and density (run 16),
the inside of the SRAMs, glitch power, and two copies of the alarm upset in one cycle.
