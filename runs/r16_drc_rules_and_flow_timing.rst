Run 16: the kit's extra and density rules, and the flow's timing on extracted wires
==================================================================================

The machine was replaced after run 15, so every result was rebuilt from the checkout. Three
things were run on the release layout, rebuilt with ``make finish`` and
``make build/layout/6_final.gds`` in a checkout of commit cf1dd93 with no local change and an
empty build folder: the sign-off command's DRC with the kit's extra rules, its DRC with the kit's
density rules, and the flow's timing with the constraints read after extraction. The two DRC runs
were started by hand; the make targets named below, committed afterwards, write the same
configurations (compared with ``diff``) and run the same command into another folder. Before
them, CI (``.ci/run``, ``make test``) passed on a clean clone of cf1dd93 with an empty HOME: 24
targets in 28 minutes.

The rebuilt layout
------------------

The flow's figures at each stage are those of run 13 (final +0.083 ns setup at the slow corner and
+0.055 ns hold at the fast one, on the flow's own reading). The routed DEF's SHA-256 is
``f9bbef82ead6bb3e14b3552cd29449434ab1cdbc7632fa1ae9a4238acca76f5d``; run 13 recorded no hash, so
later runs compare with this one.

Extra DRC rules
---------------

``make signoff-drc-extra`` runs the sign-off command's DRC alone from a copy of
``signoff/chirk_aes.toml`` with ``extra_rules = true``, in ``build/drc_variant/extra``. It passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4358 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules (590 without the extra rules); 0 markers in every report

It took 73 minutes on four jobs, most of it in one extra deck on one core, which is why the sign-off
configuration keeps the extra rules off; the command leaves them out of a release of this size as
well. The run was made with the layout of release 1.0.

Density rules
-------------

``make signoff-drc-density`` runs the same DRC with ``density = true``, in
``build/drc_variant/density``. It fails, as an unfilled block must: every rule of the main deck
passes, and 12 density rules fail, all of them minima.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 1361 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2.j ... rule/M5.j: Min. global Metal2 to Metal5 density [%]: 35.00.
           fail rule/M2Fil.h ... rule/M5Fil.h: 24 windows each, Min. coverage for any 800.0 x 800.0 um2 chip area [%]: 25.00
           fail rule/TM1.c: Min. global TopMetal1 density [%]: 25.00.
           fail rule/TM2.c: Min. global TopMetal2 density [%]: 25.00.

The densities that the deck measured:

.. list-table::
   :header-rows: 1

   * - layer
     - global
     - 800 um windows
   * - Activ
     - 34.9%
     - passed
   * - GatPoly
     - passed
     - passed
   * - Metal1
     - 28.8%
     - passed
   * - Metal2
     - 14.4%
     - 9.2 to 16.6%
   * - Metal3
     - 19.5%
     - 14.0 to 21.7%
   * - Metal4
     - 17.9%
     - 8.1 to 21.6%
   * - Metal5
     - 13.1%
     - 9.2 to 18.8%
   * - TopMetal1
     - 10.9%
     - not a rule
   * - TopMetal2
     - 0%
     - not a rule

Fill is left to the chip: TopMetal2 belongs to the chip's grid over the block, so no fill of the
block alone could pass TM2.c, and fill that the block carried would add capacitance that its
sign-off did not see. ``doc/integration.rst`` gives the chip team these figures and what its fill
must cover. The sign-off configuration leaves density off.

Each of the two targets stops before the sign-off command when its copy of the configuration does
not carry its setting. Both were seen to stop so on a configuration whose ``extra_rules`` line had
been changed.

Flow timing on extracted wires
------------------------------

The port budgets stand on the mean clock arrival at the registers, which the constraints take when
they are read. Routing and finishing read them before the extracted wires, so the budgets stood on
the estimates, and the flow read its worst setup at the slow corner on the input paths 0.15 ns
below the sign-off (run 13). Commit 2b62c10 reads the constraints again after each extraction.
On the same layout:

.. list-table::
   :header-rows: 1

   * - reading
     - func, slow corner
     - func, fast corner (hold)
     - shift, slow corner
   * - flow, constraints read before extraction
     - +0.083 ns
     - +0.055 ns
     - +20.372 ns
   * - flow, constraints read again after extraction
     - +0.160 ns
     - +0.055 ns
     - +20.449 ns
   * - sign-off (run 13)
     - +0.233 ns
     - +0.086 ns (worst of all modes and corners)
     - not recorded

The routed repair did not act in either case (hold above its 0.03 ns margin, setup positive, no
slew over its limit), and the routed DEF is byte-identical, as it is after commit 087dcd2, which
puts the scan ports' case analysis into one procedure. The worst path in the flow is still an
input path, ``u_din.nokey_b`` at +0.160 ns.

The rest of the difference comes mostly from the two timers' extraction and delay calculation. On ``din_beat[1]`` into ``u_din.beat_data[435]`` the flow reads +0.17 ns and the
sign-off of run 17 +0.254 ns on the same layout. The port budget's reference register differs
(``u_keystore.k0_data_b[44]`` at 2.01 ns in the flow, ``u_lane[3].u_lane.xh_b[10]`` at 2.06 ns in
the sign-off; each takes the register nearest the mean clock arrival, the flow over all its scenes
at once and the sign-off at the slow corner alone), which costs the sign-off
0.05 ns, but there the data path is 0.07 ns shorter (2.56 against 2.63 ns) and the capturing
register's clock arrives 0.07 ns later (8.29 against 8.22 ns).

Fault benches
-------------

Commit 1d42b21 moves what the two fault benches shared into ``tests/fault/fault_bench.svh``. The
RTL campaign (7,455 runs, 3 and 4 workers) and the netlist campaign (5,474 runs on the rebuilt
final netlist, 3 workers) gave byte-identical ``results.tsv`` files before and after the change,
with no wrong block without ``dout_fault``, no hang and no detection without an alarm, as in run
13. The netlist campaign's self-test still judges its four runs FAIL on a netlist with
``dout_fault`` tied low.
