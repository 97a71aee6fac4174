Run 24: the loops of the 1.2 route, and the release sign-off of 1.0, 1.1 and 1.2
===============================================================================

Run 23 left the sign-off of release 1.2 failing on the slew of the net of cause bit 0. This run
finds the cause, removes it in the route stage, signs off 1.2 in the working tree, and then signs
off all three releases from one clean clone.

Cause
-----

The branch of cause 0 to ``spare_3_1_0_nor2_2`` was never routed from the net's far end. Read path
by path from run 23's DEF, that branch is 86 um of Metal3 from the net's own Metal4 wire near the
flip-flop (x = 1313.955 um) to the spare's pin. The 600 um of new Metal3 that run 23 took for the
branch is a second wire: it runs from the same Metal4 wire beside the fixed Metal5 trunk to the
loads at the register port (x = 811 um), and joins the net's pins a second time. The router is held
to Metal4 and below, and it does not count the net's fixed Metal5 and Via4 wire as joining those
pins, so it joins them again on the layers it may use. Every net of the patch with a Metal5 trunk
got such a second wire. The router's wiring check by metal alone counts the loops. On a route made
as in run 23 (the pruning switched off, scratch folder) it counts 35 faults: 21 loops on the six
cause nets, ``eco_net_39`` and ``net14649``, and 14 dead ends where spare inputs left their tie nets
and an old driver left its data net. The dead ends are the intended cuts: a removed connection is
cut near its pin.

Fix
---

After the detailed route, ``flow/metal_route.tcl`` prunes each touched net
(``flow/wire_prune.tcl``). A model of the net joins its paths where their centre lines, vias and
pin shapes share a point. Patches join nothing in the model, so it never joins what the metal does
not. Every path that the router added is a candidate, longest first, and it is removed when the
net's pins stay joined without it. Paths that were fixed before the route are never removed. A new
patch stays where its anchor lies on a path that stays.

Two checks follow the pruning. The router's DRC check runs on the pruned database, and a pruned net
that it marks gets its routed wire back. Then the wiring check by metal alone may count no more
faults than before the pruning. ``make metal-prune-selftest`` takes the longest needed path out of
a touched net (194 um of ``_004412_``), and both the model (pins apart) and the wiring check (14 to
30 faults) stop on it.

Two earlier forms of the model were tried in the scratch folder and dropped:

- margins of half a wire's width joined vias 125 nm apart, and the pruning opened ``eco12_net_3``
  (the router's extraction stopped on it);
- a path's first point counted as metal, so a chain of patches joined two wires, and the pruning
  opened ``eco12_net_5`` (96 wiring faults, and the finish stage's DRC check stopped).

The route stage of this run:

.. code-block:: text

   route: pass 2 leaves 0 violations
   route: 221 new paths (2795.2 um) that close loops are removed from 8 nets
   route: wiring faults by metal alone: 35 before the pruning, 14 after

The router's check marked ``spare_3_2_0_tied`` after its pruning (min area of a stacked via's
Metal3), so that net keeps its routed wire. ``reports/pruned_wires.txt`` lists each net.

.. list-table:: Wire of the pruned nets (um, from the final DEFs)
   :header-rows: 1

   * - net
     - 1.1
     - run 23
     - this run
   * - ``eco_q_u_check.alarm_cause[0]``
     - 783
     - 1,400
     - 869
   * - ``eco_q_u_check.alarm_cause[1]``
     - 646
     -
     - 756
   * - ``eco_q_u_check.alarm_cause[2]``
     - 606
     -
     - 731
   * - ``eco_q_u_check.alarm_cause[3]``
     - 769
     -
     - 840
   * - ``eco_q_u_check.alarm_cause[4]``
     - 591
     -
     - 697
   * - ``eco_q_u_check.alarm_cause[5]``
     - 726
     -
     - 849
   * - ``eco_net_39``
     - 597
     -
     - 682
   * - ``net14649``
     - 257
     -
     - 644

Run 23's column gives only the figure that its record names.

Working-tree sign-off
---------------------

Built with ``make metal`` at commit 1d086f4 (final DEF route ``e0eff898...``). The later refactor of
the route script (6751267) rebuilt the route DEF byte-identical.

``signoff run signoff/chirk_aes_metal.toml --only electrical,slack`` on it found no pin over the
slew limit and asked that the two pending rows be removed (``nothing fails under the pending
row``). The rows were removed, leaving ``signoff/pending`` empty. The whole sign-off in the working
tree, with the lock compared, then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
           slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer17086/A 0.7048 ns (at most 0.75)
   PASS  frozen       10 of 10 items passed, 783 s
   PASS  goals        13 of 13 items passed, 0 s
           nets_rerouted: 161 (at most 180)
   PASS  lvs          11 of 11 items passed, 1685 s
   PASS  mutants      2 of 2 items passed, 1506 s
   SIGNOFF PASS chirk_aes_metal: 31 passed; not applicable: rebuilt, levels, faults

The worst slew is on a 1.1 net, as in 1.1. Setup is +0.2326 ns and hold +0.0860 ns, as in run 23,
and 161 nets are rerouted, as in run 23: the pruning takes wire out of nets that were rerouted
anyway. The mutants that survive are 2, 7, 92 and 93. In run 23 they were 7, 32, 92 and 93: the
check's proofs decide a different set from run to run (see the 1.1 note on mutant 92).

Stage times of the 1.2 route in this build: route 138 s (fixing the other nets 34 s, detailed
route in two passes 38 s, pruning and its checks 3 s, extraction 62 s), finish 90 s, patch 1 s.

Release sign-off from a clean clone
-----------------------------------

``make -k -j2 signoff SIGNOFF_RUN_ARGS=--record`` ran with an empty HOME in a clean clone of commit
6751267 beside the lock folder, with ``build`` a link to an empty folder. It rebuilt release 1.0
from its sources and signed it off, ran its checks, fault campaigns and views, then did the same for
release 1.1, and then for release 1.2: the patched copy and its synthesis, the base check of the
rebuilt 1.1, the spare mapping, patch, route and finish on 1.1's final database, and its sign-off.
The run took 197 minutes (10:53 to 14:10). Beside it ran the last minutes of one CI rehearsal, a
rebuild of the 1.2 route and its pictures in the working tree, and from 13:51 a second CI
rehearsal. Make ended with exit 0:

.. code-block:: text

   SIGNOFF PASS chirk_aes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_aes_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   check-base: PASS, DEF checksum and 10 base layers as in eco/metal/base_1_1.txt
   wire_prune selftest: PASS, both checks stop on the bad input
   SIGNOFF PASS chirk_aes_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   masks: PASS, 7 of 34 layers differ, no base layer among them
   signoff: the sign-off command and the project's checks finished on 1.0, 1.1 and 1.2

The lock was compared in all three sign-offs (``lock: 0 of 1 locked files are missing or
changed``). ``--record`` wrote the figures of each design to ``runs/signoff.csv``. The 1.0 and 1.1
rows did not change, and the 1.2 rows are this run's. The final DEFs are byte-identical to the
working tree's builds: 1.0 ``f9bbef82...``, 1.1 ``97f104ea...`` (run 22's, as the base check
found) and 1.2 ``e0eff898...``.

.. list-table:: Figures of the three sign-offs
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - setup slack, ns
     - +0.2326
     - +0.2326
     - +0.2326
   * - hold slack, ns
     - +0.0859
     - +0.0859
     - +0.0860
   * - worst slew, slow corner, ns (limit 0.75)
     - 0.7047
     - 0.7048
     - 0.7048
   * - power, mW
     - 164.87
     - 164.95
     - 164.96
   * - cells added, removed, moved, resized
     -
     - 548, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 335 (at most 400)
     - 161 (at most 180)
   * - mutants surviving
     - 2, 7, 93
     - 7, 92, 93
     - 2, 7, 92, 93

1.2's frozen check kept pins, pin order, outline, base layers and Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 (10 of 10). Its goals passed 13 of 13, setup and hold among them
(at least +0.2126 and +0.0759 ns). The mutant scores stayed above their floors: 28 of 30 and 18 of
20 caught for 1.2. Survivors 7 and 93 survive in every release. Survivor 92 was proved equivalent
in one earlier run, and survivor 2 survived in 1.0 and in 1.2 but was caught or proved in 1.1's
run. The check's proofs decide a different set from run to run.

The project's checks on 1.2 in the same make, each with its self-test where it has one:

- equivalence of the 1.2 synthesis and of the 1.2 final netlist with the 1.2 RTL (``EQUIVALENT``);
- cell audit; control copies; floorplan; utilization 62.37%; clock report;
- four-state run of the final netlist after each reset; scan shift through all 29 chains;
- cone check; scan share check (0 of 14,806 links join two shares), whose self-test failed on 3 of
  3 swapped netlists, one with a cause flip-flop behind a share;
- base self-test; pruning self-test;
- RTL fault campaign: 7,469 runs in 1,145 s, none in any failing class, the bare-clear judgement
  included; its self-test of the final clears failed on 1.1's RTL in 27 runs;
- netlist fault campaign on the 1.2 final netlist: 5,474 runs in 3,471 s at 2 processes, none in
  any failing class; its self-tests failed with ``dout_fault`` tied low (4 runs) and on 1.1's final
  netlist (8 runs bare clear dropped);
- hand-off views: SDC check (8 slacks), Liberty check (126 arcs), view check (16 views) and cell
  audit, and the views' self-test failed on each bad view;
- mask list (7 of 34 layers differ) and spare inventory (11 taken, 412 free, as in run 23).

Not run: the kit's extra DRC rules and the density rules, which stay out of every release's
sign-off, as in runs 16 and 22.
