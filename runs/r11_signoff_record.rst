Run 11: whole sign-off with the record, and the final checks
============================================================

The whole sign-off ran on the build of run 10, from a clean clone of commit b909a5f, which changed
only the testbench (two new checks and the run ``overrun``) and documents. The clone stood beside
the lock folder, so the lock was compared, and the run was made with ``--record``, which wrote
``runs/signoff.csv`` from its figures. Every check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  rtl          7 of 7 items passed, 608 s
   PASS  power        5 of 5 items passed, 623 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 813 s
   PASS  ir           2 of 2 items passed, 829 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=81444 die_area_um2=5.2219e+06 power_mw=158.13 setup_slack_ns=0.009033
   hold_slack_ns=0.10837 latency_spread_cycles=0 die_aspect_ratio=1.4976
   SIGNOFF PASS chirk_aes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check now leaves five survivors (27 of 30 over all modules, 18 of 20 in control logic):
two keystream bits, the pool's write enable, a FIFO word index bit and one lane's clock-gate
enable. ``tb/README.rst`` gives for each why no test at the ports can see it. The run ``overrun``
took the gate-level simulation from 523 s to 754 s.

What the sign-off command noted and did not judge:

- The RTL-to-netlist comparison (``rtl``) rests on 20,000 random cycles for 182 of its 47,905
  compare points (lane pipeline bits). The project's own equivalence check of the final netlist
  proves all of them (``make eq-final``).
- Static IR drop with ideal supplies on the 37 TopMetal1 straps of each rail; density and the kit's
  extra rules were not run (``[decks] extra_rules = false``); the SRAMs are black boxes in DRC and
  LVS.
- Power from an activity run without cell delays, so glitch power is left out.

The project's checks on the final layout then ran on the same build (``make final-checks views
views-selftest``), and the fault campaign on the same RTL (``make fault-campaign``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the final netlist with the RTL, scan held off (``eq-final``)
     - equivalent, exit 0
   * - cell audit of the final netlist, DEF and GDS
     - pass, no withdrawn cell
   * - control copies in the final netlist
     - pass
   * - floorplan targets and utilization
     - pass, 59.72%
   * - clock report, slow corner, ``core_clk``
     - 14,491 sinks, latency 1.568 to 1.984 ns, largest clock slew 0.199 ns (no limit set)
   * - scan shift through every chain
     - pass, 29 chains of 66 to 537 flip-flops
   * - final netlist in four states after each reset, one block through it
     - pass, latency 203
   * - hand-off views (``views``, ``views-selftest``)
     - pass, 11 views; the self-test saw the check fail on each bad view
   * - fault campaign
     - pass, 0 of 7,455 runs wrong without ``dout_fault`` (669 s on 4 processes), the same counts as run 9

The cone check of the final netlist (``make netlist-cones``, commit f7332fd) came after this clone
and ran on the same final netlist in the working tree: 0 of 18,303 endpoints with a register bit
outside their RTL cone, and its self-test reported all three joined netlists.
