Releases
========

Chirk-AES has four releases at 155 MHz and two at 170 MHz. Release 1.0 is the block as designed,
release 1.1 is a functional ECO on 1.0's routed database, and release 1.2 is a metal-only ECO on
1.1's final database. Release 2.0 is 1.2's function at 170 MHz, a second implementation from a
fresh synthesis. Releases 1.3 and 2.1 are the current ones: 1.2's function with the key store
binding mended, each a new layout from synthesis, at 155 MHz on 1.0's outline and at 170 MHz on
2.0's. Each release carries the open items of the one before it, except where its section says
otherwise. ``make signoff`` rebuilds 1.0, 1.3 and 2.1 from one checkout and runs their sign-offs
one at a time, with the checks of each. The layouts of 1.1, 1.2 and 2.0 are no longer built: their
scripts (``eco/eco.mk``, ``eco/metal.mk`` and the flow scripts that these name, and the first
timing of the grade in run 25) stay in the tree, and ``make signoff`` at commit a60fd70 rebuilds
and signs off all four earlier designs with them. ``runs/index.rst`` gives the verdict of each run.

Release 1.0
-----------

Release 1.0 is the design of commit 2bfda86, whose layout is that of commit 12463dd, built and
signed off from a clean clone (run 13) and passed by the sign-off command's release bars on that
build (run 14, ``SIGNOFF PASS chirk_aes: 30 passed``, with nothing open). The commits after
2bfda86 change no design file and no part of the layout: they add records, documents, the DRC
runs with the kit's extra and density rules, a second reading of the constraints in the flow's
reports, and one include for both fault benches, and the routed DEF and both fault campaigns'
results are byte-identical (run 16). ``make signoff`` builds its hand-off set into
``build/views``.

The whole sign-off from a clean clone of commit 12463dd (run 13) passes every check of the
design: setup and hold at every corner and mode, slew, capacitance and fanout, DRC, LVS, IR drop,
power, gate-level simulation, equivalence, crossings, mutants, coverage and the specification's
goals, among them the 5.05 mm2 outline. The project's own checks on the final layout pass too:
equivalence of the final netlist, cell audit, control copies, floorplan and utilization, clock
report, scan shift through every chain, the four-state run of the final netlist after each reset,
the cone check of the final netlist against the RTL, and the check that no scan link joins two
shares of one value. Both fault campaigns, over every control register of the RTL and over every
paired flip-flop and clock gate of the final netlist, find no wrong block without ``dout_fault``
and no fault that hangs the block. ``signoff/pending`` is empty. ``make signoff`` from a clean
checkout of the release passes end to end and rebuilds the same layout (run 15), and so it does
from a clean checkout of commit 5d746e5 on another machine (run 17).

.. list-table:: Targets of release 1.0 against results
   :header-rows: 1

   * - target
     - specification
     - result
     - source
   * - setup, slow corner with OCV
     - no negative slack
     - +0.233 ns
     - run 13
   * - hold, slow and fast corners
     - no negative slack
     - +0.086 ns
     - run 13
   * - port budgets (west 2.9 ns, north 3.2 ns, east 2.6 ns, alarm 3.2 ns, register port 9 ns,
       entropy 18 ns)
     - met
     - met; ``din_ready`` +2.02 ns, ``key_ready`` +1.26 ns
     - run 13
   * - block interval, both slots busy
     - at most 100 cycles
     - 100 cycles
     - bench ``workload``, run 13
   * - block latency, same for every block
     - at most 205 cycles
     - 203 cycles, spread 0
     - bench, every run, run 13
   * - product to dependent multiply
     - within 4 cycles
     - 4 cycles, since the schedule issues each dependent product four cycles later
     - bench, every result
   * - cells at LANES = 8
     - about 100,000
     - 81,679 synthesized, 12 SRAMs
     - run 13
   * - die area
     - at most 5.05 mm2 (62% outline), and 7 mm2
     - 5.04 mm2
     - run 13
   * - aspect, west to east
     - 1.45 to 1.55
     - 1.4995
     - run 13
   * - utilization
     - 62%
     - 62.24% routed (own measure, band 61 to 63%)
     - run 13
   * - scan chains
     - at most 600 flip-flops, one clock each
     - 29 chains, at most 555, each shifted through in simulation, no link joining two shares
     - run 13
   * - static IR drop
     - 3% per rail
     - 0.27% (VSS), 0.12% (VDD), block alone
     - run 13
   * - DRC and LVS
     - clean
     - clean; the kit's extra rules clean too
     - run 13; extra rules run 16
   * - withdrawn cells
     - none
     - none in the final netlist, DEF and GDS
     - run 13, ``make audit``
   * - single control fault detected
     - every one
     - 0 of 7,455 faults on the RTL and 0 of 5,474 on the final netlist give a wrong output without
       ``dout_fault``, none hangs the block
     - run 13

Power on the sustained workload is 164.9 mW at the typical corner (run 13).

These items stay open in release 1.0, each with its reason in the named document:

- Three mutants survive (2, 7 and 93). Two change no port and one changes only a mask bit that
  stays random (``tb/README.rst``).
- The probing checks of the final netlist are structural and leave out transitions, scan
  multiplexer glitches and coupling, and the round key registers' scan neighbours rest on an
  argument of independent masks (``doc/design_review.rst``, R2-1).
- The block carries no fill, and the kit's density rules fail on it: every layer but GatPoly is
  under its minimum, TopMetal2 (the chip's grid) among them. The chip's fill must cover the block
  (``doc/integration.rst``, run 16). The kit's extra DRC rules pass (run 16), but take 73 minutes
  and stay out of the sign-off's own DRC. The SRAMs are black boxes in DRC and LVS. The slow and
  fast views rest on scaled parasitics (``doc/integration.rst``).
- The flow's timer reads the slow corner 0.07 ns below the sign-off's, on the input paths, from
  the two timers' extraction and delay calculation (``runs/r16_drc_rules_and_flow_timing.rst``).

Release 1.1
-----------

Release 1.1 adds ALARM_CAUSE at 0x30, one sticky write-1-to-clear bit for each detector that
raises ``alarm``, reads version 2 in ID, and holds the alarm flip-flop in three copies whose
majority drives ``alarm``, so that an upset of one copy neither raises an alarm without a cause nor
clears one (``doc/interface.rst``). It is a functional ECO on release 1.0's routed database: the
frozen RTL and testbench stay as they are, ``eco/*.patch`` holds the change, ``make eco`` applies it
to a copy under ``build/eco``, synthesizes the copy with 1.0's script, patches the new logic into
1.0's final database (``scripts/eco_match.py``, ``flow/eco_*.tcl``) and runs 1.0's finish stage on
the result. Every 1.0 cell keeps its place and size, 65 cells, 13 repair buffers and 470 spares are
added, and the sign-off's frozen check confirms pins, pin order, outline and placement against
1.0's DEF. ``make signoff`` rebuilds 1.0 and 1.1 from the checkout and signs off both, and
``make eco-views`` builds 1.1's hand-off set in ``build/eco/views``. Release 1.0 is still built by
make exactly as released.

Release 1.1 is commit ac131e7. The commits after it change the records, the picture's colours, the
make order of two checks (528cc38) and two procedures of the patch stage (937eb21, 78f8cea), which
leave the patch database and the final DEF byte-identical. The whole sign-off of both releases from
one clean clone of ac131e7, beside the lock folder, passes (run 22): ``SIGNOFF PASS chirk_aes_eco:
30 passed`` and ``SIGNOFF PASS chirk_aes: 29 passed``, the lock compared in both, and the figures of
1.1 recorded in ``runs/signoff.csv``. The project's checks on 1.1 pass as on 1.0: equivalence of the
final netlist with the patched RTL, cell audit with the spares, scan shift through every chain, scan
share check and its self-test with a cause flip-flop behind a share, four-state run, cone check,
floorplan and utilization, clock report, both fault campaigns with the ALARM_CAUSE judgement, and
the hand-off views. Run 19 had failed one judgement of the RTL fault campaign, on the flips of the
single alarm flip-flop, and the first clean-clone sign-off of run 21 failed the skew bound of the
port registers on the clock leaf of the alarm's copies. ``runs/r21_alarm_copies.rst`` gives both
fixes, and ``runs/r18_eco_alarm_cause.rst`` the ECO's patch, cells and stages.

.. list-table:: Targets of release 1.1 against results
   :header-rows: 1

   * - target
     - specification
     - result
     - source
   * - function
     - ALARM_CAUSE and ID version 2; everything else as 1.0
     - the bench's twelve runs and the alarm cause bench pass; equivalence of the final netlist
       with the patched RTL
     - run 22
   * - setup and hold
     - within about 20 and 10 ps of 1.0's +0.233 and +0.086 ns
     - +0.233 and +0.086 ns
     - run 22
   * - cells moved, resized, removed
     - none of 1.0's, or listed with a reason
     - 0, 0, 0
     - run 22
   * - cells added
     - bound from the patch's estimate
     - 548 (65 patch, 13 repair buffers, 470 spares and ties), bound 560
     - run 22
   * - nets rerouted
     - bound from a trial run
     - 335, bound 400
     - run 22
   * - spares
     - about 0.5% of the cells, on a grid, denser in the lanes and spine
     - 423 gates (0.52%) in 47 clusters with their tie cells; no flip-flops (run 21)
     - run 18
   * - longest scan chain
     - at most 600
     - 563 (chain 5, eight new flip-flops after ``u_check.alarm``)
     - run 22
   * - utilization
     - 61 to 63%
     - 62.37%
     - run 22
   * - every alarm leaves ALARM_CAUSE non-zero (fault campaigns)
     - every run
     - every run: 7,469 on the RTL and 5,474 on the final netlist
     - run 22

Release 1.1 adds these open items to those of 1.0:

- Mutant 92 of 1.1's draw survives whenever the check's proof does not decide it, and one run
  proved it equivalent.
- The alarm's three copies are checked by the alarm cause bench alone, since the sign-off's bench
  may not reach inside the design, so a mutant of the vote that the proof does not decide would
  survive. Two copies upset in one cycle still raise an alarm with no cause
  (``doc/design_review.rst``).
- The spares hold no flip-flop, because tied scan flip-flops fail the scan shift, cone and scan
  share checks (run 21).
- The 1.1 views rest on 1.0's scaled extraction, not on the sign-off's.
- Not merged (duplicates): the report steps of ``flow/eco_route.tcl`` repeat those of the frozen
  ``flow/route.tcl``, and ``scripts/eco_match.py`` compiles Liberty functions with a parser of the
  same shape as the evaluator of ``scripts/netlist_cones.py``. The 1.0 and 1.1 scripts were left
  as released.

Release 1.2
-----------

Release 1.2 keeps ``alarm`` raised until every logged cause has been acknowledged: ALARM_CLEAR
takes effect only while ALARM_CAUSE is 0, and ID reads version 3 (``doc/interface.rst``). It is a
metal-only ECO on release 1.1's final database. ``eco/metal/*.patch`` holds the change, applied
after 1.1's patches to a copy under ``build/metal``. ``make metal`` first checks the rebuilt 1.1
against the release (DEF checksum and base layer digests of run 22, ``eco/metal/base_1_1.txt``),
then maps the change onto 11 of 1.1's spare gates (``scripts/metal_match.py``), moves the two old
drivers of the changed data nets to nets of their own, routes the new connections as branches of
the kept wires on Metal1 to Metal4 (``flow/metal_route.tcl``), removes the new paths that only
close loops (``flow/wire_prune.tcl``) and runs 1.0's finish stage. No cell is added, removed, moved
or resized, and only seven masks change, Metal1 to Metal4 and Via1 to Via3
(``runs/r24_masks.rst``). ``runs/metal_spares.png`` shows the taken spares and the new wires, and
``runs/r23_spares.rst`` the spares that are left. ``make signoff`` rebuilds 1.0, 1.1 and 1.2
and runs their sign-offs and checks in that order.

Release 1.2 is commit 6751267. The commits after it change the records and documents, the
header of the router hook file and the place of the hooks' defaults (``flow/metal_hooks.tcl``,
9972412), after which the route and final DEF are byte-identical. The whole sign-off of all three
releases from one clean clone of 6751267, beside the lock folder, passes (run 24):
``SIGNOFF PASS chirk_aes_metal: 30 passed``, ``SIGNOFF PASS chirk_aes_eco: 30 passed`` and
``SIGNOFF PASS chirk_aes: 29 passed``, the lock compared in all three and the figures recorded in
``runs/signoff.csv``. Every project check on 1.2 passes in the same run. ``signoff/pending`` is
empty.

Run 23 had failed slew on the net of cause bit 0 (0.799 ns), which three attempts with other
patches did not cure (``runs/r23_metal_eco.rst``). Run 24 found the cause: held to Metal4, the
router joins the pins of a net with a fixed Metal5 trunk a second time below it. The branch to the
spare was 86 um, and the other 600 um were a second trunk. The route stage now removes every new
path that only closes such a loop (2,795 um from 8 nets) and checks the result with the router's
DRC and wiring checks. Cause 0 then has 869 um of wire and the worst slew is 0.7048 ns, on a 1.1
net.

.. list-table:: Targets of release 1.2 against results
   :header-rows: 1

   * - target
     - specification
     - result
     - source
   * - function
     - ALARM_CLEAR gated by ALARM_CAUSE, ID version 3; everything else as 1.1
     - the bench's runs, the alarm cause bench and its six wrong RTLs; equivalence of the final
       netlist with the 1.2 RTL
     - run 24
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - run 24
   * - base layers and layers from Via4 up
     - as in 1.1
     - as in 1.1 (frozen check, mask list: Metal1 to Metal4 and Via1 to Via3 change)
     - run 24
   * - nets rerouted
     - bound from a trial run
     - 161, bound 180 (run 23's sign-off failed an earlier bound of 120)
     - run 24
   * - setup and hold
     - within about 20 and 10 ps of 1.1's +0.233 and +0.086 ns
     - +0.233 and +0.086 ns
     - run 24
   * - slew, slow corner
     - at most 0.75 ns
     - 0.7048 ns (run 23: 0.799 ns on the net of cause bit 0)
     - run 24
   * - fault campaigns with the bare-clear judgement
     - no alarm dropped by ALARM_CLEAR before the write-back
     - RTL: 7,469 runs and final netlist: 5,474 runs, none in any failing class; both fail on 1.1
     - run 24

Release 1.2 adds these open items to those of 1.1:

- ALARM_CAUSE has one copy, so an upset that clears the only set bit lets a later ALARM_CLEAR drop
  the alarm with nothing logged. The fault campaigns do not flip ALARM_CAUSE and cannot reach this
  limit, which the alarm cause bench shows. FAULT_COUNT saturation, the limit of the handler's
  compare, is not run.
- Mutant 2 survives in 1.2's run as in 1.0's, beside 7, 92 and 93.
- The route's pruning (``flow/wire_prune.tcl``) joins paths in its model only where they share a
  point, and leaves a net that it cannot model as routed. Its results are judged by the router's
  DRC and wiring checks and by the sign-off's LVS, not proved. The wiring check counts 14 dead
  ends on 1.2, the cuts where spare inputs left their tie nets and an old driver left its data
  net.

Release 1.2's scripts add no third copy of the duplicates listed for 1.1: ``flow/metal_route.tcl``
takes its reports from ``flow/reports.tcl``, and ``scripts/metal_match.py`` reads Liberty through
``scripts/eco_match.py``.

Release 2.0
-----------

Release 2.0 runs release 1.2's function with ``core_clk`` at 5.88 ns. The schedule and every cycle
count stay, so a block takes 100 cycles (217.6 Mb/s) and its latency is 203 cycles. It is built
from a copy of 1.2's sources with ``grade/din_take.patch`` applied after 1.2's patches, which
rebuilds the input stream's beat enables and changes no cycle count, under its own constraints
(``constraints/func_170.sdc``) and settings (``flow/settings_170.tcl``), in ``build/grade``. Its
outline is sized from its own cells and is not 1.2's (``doc/integration.rst``), and the registers
that take the SRAM read data are clocked late behind cells of their own (``doc/specification.rst``).

Release 2.0 is commit b053bb0. Run 25 timed 1.2's layout at 5.88 ns and counted the failing
classes before the grade was built, and run 26 built the grade and closed it in the working
checkout. The whole sign-off of a clean clone of b053bb0 (run 27, 116 minutes) rebuilt all four
designs and ended with ``SIGNOFF PASS`` for ``chirk_aes_170``, ``chirk_aes_metal``,
``chirk_aes_eco`` and ``chirk_aes``, the lock compared in all four, with every project check on each
and both fault campaigns on each (7,469 RTL runs and 5,474 netlist runs on the grade, none in a
failing class). The grade's figures: setup +0.1637 ns, hold +0.0959 ns, worst slew 0.7431 ns,
187.91 mW, 5.101 mm2 at 62.03%, 81,865 synthesized cells. The README gives its targets against
results.

Release 2.0 adds these open items to those of 1.2:

- The late group's offset is 0.789 ns at the slow corner, above the 0.45 ns that the reads need.
- The worst slew is 0.7431 ns against the limit of 0.75 ns.
- The flow reads the restricted cell views, up to 0.11 ns slower than the sign-off on port paths
  (run 25).
- ``constraints/func_170.sdc`` repeats ``constraints/func.sdc`` but for the period.

Releases 1.3 and 2.1
--------------------

Releases 1.3 and 2.1 run release 1.2's function with the key store binding mended. In the cycle in
which a block entered a slot, the slot's entry of the binding gave the admitted bit of the leaving
block with the tag of the entering one, so a key beat of the entering block's slot could be held a
cycle with no admitted block of that slot in flight, and ``key_ready`` then rose in the fourth cycle
after the beat instead of the third (``doc/interface.rst``, section Releases 1.3 and 2.1). Each slot entry
now gives only the block in the slot (``binding/rtl.patch``). The bench's key load run builds five
such hand-overs and checks ``key_ready`` in the third cycle (``binding/tb.patch``); it fails on the
RTL of 1.2 and 2.0 and passes with the mend, and ``make test`` runs it on the RTL without the mend
to see it fail.

Both are new layouts from synthesis, by 1.0's stage scripts with each grade's settings, and no ECO.
Release 1.3 keeps 1.0's outline (``flow/settings_155.tcl``) and places the alarm's copies beside
their pin as 2.0 did. Release 2.1 keeps 2.0's outline, with channels of 150 um
between the rows of each band instead of 130 um (``flow/settings_170.tcl``). The ECO layouts of 1.1
and 1.2 and the layout of 2.0 are outside the build from here on. Run 28 built and closed both grades
in the working checkout (``runs/r28_binding_and_grades.rst``).

Releases 1.3 and 2.1 are commit 6ed5818. The whole sign-off of a clean clone of that commit
(run 29) rebuilt 1.0, 1.3 and 2.1 and ended with ``SIGNOFF PASS`` for all three, the lock compared
in each, with every project check and both fault campaigns on each grade
(``runs/r29_signoff_releases_1_3_2_1.rst``).

.. list-table:: Targets of releases 1.3 and 2.1 against results
   :header-rows: 1

   * - target
     - specification
     - 1.3, 155 MHz
     - 2.1, 170 MHz
     - source
   * - ``key_ready`` in the third cycle after a key beat at a slot hand-over
     - when no bound block and no scheduled read delays the write
     - five hand-overs pass; the run fails without the mend at offsets 0 and -1
     - the same at 5.88 ns
     - bench run ``keyload``, ``grade-binding-selftest``
   * - setup, slow corner with OCV
     - no negative slack
     - +0.2105 ns
     - +0.2478 ns
     - run 29
   * - hold, slow and fast corners
     - no negative slack
     - +0.0691 ns
     - +0.0788 ns
     - run 29
   * - slew, slow corner
     - at most 0.75 ns
     - 0.6771 ns
     - 0.7361 ns
     - run 29
   * - die area and outline
     - at most 5.05 mm2 at 155 MHz and 7 mm2
     - 5.04 mm2, 1.0's outline
     - 5.10 mm2, 2.0's outline
     - run 29
   * - utilization
     - 61 to 63%
     - 62.16%
     - 62.05%
     - run 29
   * - cells
     - about 100,000
     - 81,556 synthesized
     - 81,847 synthesized
     - run 29
   * - fault campaigns
     - no run in a failing class
     - 7,469 runs on the RTL and 5,474 on the final netlist, none in any failing class
     - 7,469 runs on the RTL and 5,474 on the final netlist, none in any failing class
     - run 29

Releases 1.3 and 2.1 close one item of the earlier releases, the late ``key_ready`` at a slot
hand-over, and add these:

- The key load run's hand-overs cover eight lanes, one key beat (round 5 beat 2) and offsets of two
  cycles either side of the block's last beat.
- ID reads version 3 as in 1.2 and 2.0, so software cannot tell a release with the mend from one
  without it.
- The pin placer chose the pins' places on their edges again, so 540 of 1.3's 593 pins stand
  elsewhere than in 1.0, and 416 of 2.1's elsewhere than in 2.0.
- The alarm cause self-test of ``grade/grade.mk`` repeats that of ``eco/metal.mk``, which stays as
  released outside the build.
