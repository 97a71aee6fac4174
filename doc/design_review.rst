Design review
=============

The architecture was reviewed before design work began, in two rounds, by readers who had only the
requirements and the plan and who were asked to break it with worked cases. Each finding below holds
for the plan as reviewed. The table gives the fix that the specification now carries and the test or
run that covers it. A row whose cover is marked *planned* has no test in the repository yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Products 1 and 2 of the inversion chain multiply two sharings of one value, so a cross term
       such as a0^2*a1 depends on both shares of x and leaks at first order.
     - serious
     - The second operand is a second sharing, refreshed with its own random byte and held in the
       register XR.
     - ``model/probing.py`` (settled and glitch-extended probes), which also fails on the sequence
       without the refresh.
   * - DR-2
     - One clock gate or enable shared by all four shares leaves a valid codeword of a wrong result
       after a single fault, which the checker passes.
     - serious
     - Every control that steers shares exists once for each set, with its own clock gate, and the
       copies are compared every cycle.
     - Bench run ``fault`` (codeword faults at the ports), and the fault-injection campaign over
       every control register (``make fault-campaign``). Run 4 found 36 of 6741 runs wrong without
       ``dout_fault``, because the output stage, the check's valid bit and the key store's slot bits
       existed once and one sequencer copy could capture a second time alone. These now exist once
       for each copy or need both copies, and run 9 gives 0 of 7455. Because run 9 still had 16
       runs that hung until a reset (input buffer read state, one key store write slot bit) and 10
       flips of the sequencer's faulted mark that zeroed a correct block without ``alarm``, the
       input framing, the key beat's slot number and the faulted marks are now held for each copy
       and compared, and round key 0 is read on a fixed step count from the slot lookup. On that
       RTL (commit 00b29de) the campaign gives 0 wrong, 0 hung and 0 detected without ``alarm`` of
       7455 runs (run 13). The same flips in the final netlist (``make fault-campaign-netlist``)
       are listed under R2-2.
   * - DR-3
     - After reset the keystream generators start from a known state, so the first block's masks
       are known.
     - serious
     - ``din_ready`` stays low until every generator has folded nine pool words and run 32 cycles.
     - Bench run ``seeding``.
   * - DR-4
     - A key load can mix old and new round keys in a block, and ``key_ready`` cannot depend on
       ``key_slot`` within the port budgets.
     - serious
     - Valid and loading bits per slot, bound blocks finish with the old key, the load waits for
       them. ``key_ready`` is a flip-flop output, and ``din_ready`` the AND of two flip-flops, one
       for each control copy, with no path from an input.
     - Bench runs ``keyload`` and ``nokey``; from releases 1.3 and 2.1 the ``keyload`` run also holds
       ``key_ready`` to the third cycle after a key beat at five slot hand-overs, and it fails on the
       RTL without the binding mend (``grade-binding-selftest``). Port timing of ``din_ready`` and ``key_ready`` in the
       sign-off runs on the routed design (run 6, and run 13 on the 5.05 mm2 outline, where ``din_ready`` has +2.02 ns and ``key_ready`` +1.26 ns of setup slack against their 2.9 and 3.2 ns budgets at the slow corner, and +0.43 and +0.58 ns of hold at the fast corner).
   * - DR-5
     - A reset of one domain alone leaves a crossing half-reset, so a toggle or FIFO pointer shows a
       transfer that never happened.
     - serious
     - Both halves of each crossing take both resets, and the other domain's reset acts as a
       synchronized clear. Minimum reset lengths are specified.
     - Bench run ``resets``.
   * - DR-6
     - After ``core_rst_n`` in mid-block the bridge's next beats are framed as a new block made of
       two blocks.
     - medium
     - ``din_beat`` and ``dout_beat`` ports, and the input port drops beats until a beat 0.
     - Bench run ``resets`` (reset in each beat of an input and an output block).
   * - DR-7
     - With both slots busy, round key 10 of one block and round key 0 of the next are needed in
       the same cycle, so a slot takes 201 cycles a block.
     - serious
     - Round key 0 is added in the input buffer, beat by beat.
     - Bench run ``workload``, figure ``block_interval_cycles`` at most 100.
   * - DR-8
     - Sizing the core before the scan swap and the clock tree puts utilization near 70%.
     - serious
     - The core is sized from each flop at its scan twin's placed area, times a growth measured
       on the routed design (1.155 in run 12), and the floorplan check fails on a routed
       utilization outside 61 to 63%.
     - ``scripts/utilization.py`` and ``scripts/check_floorplan.py`` on the placed and routed
       designs, in CI: 57.8% placed (run 2), 59.9% routed (run 6), 59.7% routed after the fault
       fixes (run 9), 62.24% routed on the 5.05 mm2 outline (run 13).
   * - DR-9
     - The kit's SRAM fast views are at -55 C, the cells' at -40 C.
     - note
     - Fast-corner figures on SRAM paths are marked as pairing the two.
     - No test.
   * - R2-1
     - Synthesis may regroup the homogenization or the checker so that an intermediate is the
       unmasked value, and glitches can do the same between registers.
     - serious
     - Every grouping of the multiply, the homogenization and the check is held by registers
       (t and d in the lane, both sides of the check apart), and no stage's logic combines more
       than its table allows.
     - ``model/probing.py`` glitch-extended probes over each stage's registered inputs.
       ``scripts/netlist_cones.py`` (``make netlist-cones``, in ``make final-checks``) maps every
       flip-flop of the final netlist to its RTL register and fails where the register bits, ports
       or SRAM outputs that reach a flip-flop, clock gate enable, SRAM input or output port through
       logic are not a subset of those that reach it in the RTL. On the final netlist of run 13 no
       cone has an extra member, over 18,303 endpoints (17,900 equal to the RTL's, 403 smaller), and its self-test must report three netlists joined on
       purpose. The check is structural. The security of each cone still rests on the proofs of
       ``model/probing.py`` over the RTL cones, which cover the lane, linear layer and checker
       stages modelled there and not every cone. ``scripts/check_scan_shares.py``
       (``make check-scan-shares``, in ``make final-checks`` and CI) traces every scan chain of the
       final netlist and gives each flip-flop the share class of its RTL register from the table in
       ``scripts/share_classes.py``, and the layout stitches the chains by the same classes. It
       fails on a link between flip-flops of different shares, and on a link into a flip-flop whose
       D cone holds more than one class (the products p01 and p10, the set B words loaded from
       z0B and d, the input beats joined with k0_data, the check sides, the output word and the
       alarm) where the neighbour and the cone together hold both shares of one set. Such a
       flip-flop may follow only its own group or a flip-flop that holds no share. Its self-test
       must report exactly the links that two swaps make (a0 with a1, and a1 into p01). On the final
       netlist of run 13, 0 of 14,798 links join two shares, where 5,016 did with chains ordered by
       location alone. Together, the two checks cover one glitch-extended probe on any gate or scan
       multiplexer of the final netlist, as far as the share classes describe the values, and on
       the assumption that different values have independent masks. Not covered: a register's
       transition between consecutive values, which includes the links allowed within one word
       register (a key store word joins its next share at D to its current one at the neighbour);
       the round key registers of the state, which may follow a register of their own share that
       holds another value although their D cone carries both shares of a round key in turn;
       groups allowed to follow their own group although their cone holds both shares of a set;
       glitches of the scan multiplexers while ``scan_en`` changes; coupling between routed wires;
       and the clock, reset and scan enable logic.
   * - R2-2
     - Synthesis may merge the two copies of the control, which are equal without a fault, and
       remove the detection.
     - serious
     - Registers are kept by the synthesis script.
     - ``scripts/check_copies.py`` on the synthesized, placed and final netlists
       (``make check-copies``, ``make final-checks``), including the output sequencers, the check's
       flags and the key store's slot bits, with a self-test that merges one copy away. The fault
       campaign also runs on the final netlist (``make fault-campaign-netlist``,
       ``scripts/fault_netlist.py``, in ``make signoff``). Its targets are the flip-flops and clock
       gates that the copies check pairs between the two control copies and that the RTL campaign
       lists as control, found by name in the netlist. A flip-flop's output net is forced to the
       inverted value until the cell next stores, and a gate's latch across one clock edge, and
       each block is judged as in the RTL campaign. On the final netlist of run 13 it flipped 782 bits (744 flip-flops and 38 clock gates of 136 registers and gates) at all seven points, 5474 runs in 57 minutes on two processes, and none left a wrong block without ``dout_fault``, hung or was detected without ``alarm`` (474 masked, 2768 alarm only, 2232 detected). Its self-test ties
       ``dout_fault`` low in a copy of the netlist and passes only when the campaign reports the
       flipped runs as failures.
   * - R2-3
     - A block that arrives while its slot is loading receives the old round key 0 and then the
       new rounds 1 to 10.
     - serious
     - Round key 0 is read only once the slot is valid, and the block waits with no key added.
     - Bench run ``keyload``.
   * - R2-4
     - An interrupted key load blocks the data and key ports until core reset.
     - serious
     - A load waits only for blocks bound to the old key, a restart keeps the slot loading, and
       KEY_CANCEL ends a load.
     - Bench run ``keyload`` (restart and cancel).
   * - R2-5
     - A reset of one domain asynchronously clears flops that feed logic running in the other
       domain, so a multi-bit value can be sampled half-updated.
     - serious
     - The other domain's reset is synchronized at assertion and release and applied as a
       synchronous clear.
     - Bench run ``resets``, and the crossing check of the sign-off run.

Release 1.1 (ECO)
-----------------

The plan of the 1.1 ECO, which adds ALARM_CAUSE as a functional change on 1.0's routed database,
was reviewed in the same way before it was carried out. Its five findings and their covers:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - Cause bit 0's D cone holds every share, as the alarm's does, so a cause flip-flop linked
       behind a share flip-flop joins two shares at its scan multiplexer, and the table's catch-all
       row gives it no cone.
     - serious
     - ``eco/checks.patch`` gives the cause register the alarm's row (class none, a cone of every
       share), and the ECO links the new flip-flops behind ``u_check.alarm`` (class none).
     - The scan share check on the ECO's final netlist: 0 of 14,806 links join two shares (runs
       21 and 22, with the alarm's two copies also behind ``u_check.alarm``). Its self-test on
       that netlist also trades ``u_check.alarm_cause[0]`` with a flip-flop
       of share a0 and passes only when the check reports the link that this makes
       (``make eco-scan-shares-selftest``).
   * - E-2
     - ``block_alarm``, ``output_mismatch`` and the OR of the lane flags are merged into the
       alarm's next-state logic, so a copy of the cause flip-flops' cones by name would build a
       second 128-bit compare.
     - serious
     - ``scripts/eco_match.py`` copies each cone from the patched synthesis only down to the nets
       whose values equal a net of the layout, and puts a single gate in front of each changed
       read data register.
     - Run 18 lists the 1.0 net that each cause joins and the cells in each cause bit's copied
       cone (3 to 9, the most for the OR of the lane flags, which no 1.0 net carries). With the
       alarm's copies (run 21) the patch adds 65 cells in all, the majority gate and a clock leaf
       buffer among them. The equivalence check of the final netlist with the patched RTL proves
       the joins.
   * - E-3
     - Repair resizes a 1.0 driver that gained a load, which moves its origin, and the router
       reroutes neighbours and clock trunks, so [frozen] placement and the goals fail.
     - serious
     - Every 1.0 cell and net is held during the ECO's repair, which only buffers or sizes new
       cells, and the bound on rerouted nets comes from a trial run.
     - The sign-off of ``chirk_aes_eco`` with [frozen] (pins, pin order, outline, placement) and
       goals: 0 cells moved, resized or removed, 548 added (bound 560), 335 nets rerouted
       (bound 400), run 22.
   * - E-4
     - The fault campaigns compile the checkout's RTL, so on 1.1 they simulate 1.0, and on the
       patched copy their target check rejects a checker register that is neither control nor
       data.
     - medium
     - Both campaigns take the RTL, fault bench and target list as arguments, ``eco/checks.patch``
       names the cause register as data, and from ID version 2 on each run reads ALARM_CAUSE
       through the register port and fails an alarm that leaves it 0.
     - ``make eco-fault-campaign`` and ``eco-fault-campaign-netlist``. In run 19 the seven
       flips of ``u_check.alarm`` itself raised the alarm with no cause and failed the RTL
       campaign. Release 1.1 now holds the alarm in three copies whose majority drives the port
       (run 21), and the RTL campaign passes: 7,469 runs, none with an alarm that leaves
       ALARM_CAUSE 0, the 21 flips of the copies all masked (runs 21 and 22). With a cause bit
       disconnected, 23 of 38 lane runs were judged so, which shows that the judgement can fail.
   * - E-5
     - A detailed route of the ECO in CI costs minutes in proportion to the whole design, which
       takes CI past its 30-minute aim.
     - medium
     - CI adds only the patched benches (``eco-sim-rtl``, ``eco-sim-cause``, the sign-off's bench
       run) and the patched synthesis. The ECO's layout, sign-off and checks run in
       ``make signoff``.
     - CI time: 34.8 minutes for 25 targets on an idle machine (run 20), against 24 to 32 before
       1.1, 38.0 minutes for commit 528cc38 with a sign-off beside it for about 20 of them, and
       41.9 minutes for commit 937eb21 with nothing else running (run 22), over the aim.

The alarm's three copies answer the campaign's judgement rather than a finding of the review. They
are checked by the alarm cause bench alone, which upsets each copy and each pair for one cycle with
the alarm low and high. The sign-off's bench may not reach inside the design, and from the ports the
copies always agree, so a mutant of the vote is caught by the sign-off only where its proof decides
it equivalent (mutant 111 of run 21 was). Two copies upset in the same cycle still raise an alarm
with no cause, or clear one; the campaign injects one fault at a time and does not cover that.


Release 1.2 (metal-only ECO)
----------------------------

The plan of the 1.2 ECO, which gates ALARM_CLEAR with ALARM_CAUSE by re-wiring 1.1's spare gates
and changes only metal and via layers, was reviewed in the same way before it was carried out. Its
five findings and their covers:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The cause nets, the clear strobe and the vote net are long 1.1 nets on Metal5. Routed again
       on Metal1 to Metal4 they lose their Metal5 wire and Via4, and neighbours and clock trunks
       move, so the frozen layers fail or more masks change.
     - serious
     - The touched nets keep their wires path by path (fixed where a net only gains pins, free only
       at a pin that leaves), every other net is fixed except nets on Metal1 to Metal4 alone across
       a branch's way, clock nets never, and the route is held to Metal4. The layers of each
       touched net in 1.1 are read from its DEF first (``reports/metal_nets.rpt``). Held to
       Metal4, the router joins the pins of a net with a Metal5 trunk a second time below it, so
       the route stage removes every new path that only closes such a loop
       (``flow/wire_prune.tcl``), checked by the router's DRC and wiring checks.
     - The sign-off of ``chirk_aes_metal`` with [frozen] base layers and layers Via4, Metal5,
       TopVia1, TopMetal1, TopVia2 and TopMetal2 passes, and the mask list holds seven layers,
       Metal1 to Metal4 and Via1 to Via3 (runs 23 and 24). Of five trial routes before this method,
       four changed Metal5 on 10 to 12 nets and one left 44 faults (run 23). The pruning takes out
       2,795 um of second wires from 8 nets and the wiring faults fall from 35 to 14, the dead
       ends of the cuts (run 24); ``make metal-prune-selftest`` sees the model and the wiring check
       stop on a net with a needed path taken out.
   * - M-2
     - Drive-1 spares cannot drive a tile's distance within the 0.75 ns transition limit.
     - medium
     - ``scripts/metal_match.py`` maps onto the spare masters with weak masters only on nets under
       250 um (half perimeter), takes a term's literals from nets of stronger drivers first, and
       keeps ``inv_2`` and ``buf_2`` out of the logic.
     - The sign-off's electrical check passes in run 24: worst slew 0.7048 ns, on a 1.1 net. In
       run 23 the spares' own nets met the limit, but the branches loaded the old nets that they
       join: a ``nand3_1`` net with a branch to a spare 250 um away reached 0.80 ns, cause nets
       joined 300 to 500 um away 0.925 ns, and with the cause nets joined only within 200 um of
       their flip-flops the net of cause bit 0 reached 0.799 ns. Its 600 um of extra wire was not
       the branch (86 um) but a second wire beside the Metal5 trunk (M-1), which run 24 removes.
   * - M-3
     - A second event of a set cause merges into its bit before the write-back, which then clears
       it, and ALARM_CLEAR drops the alarm.
     - medium
     - The interface states the merge and a handler sequence that compares FAULT_COUNT before and
       after the write-back, with its limit at saturation.
     - Handler sequence cases of the alarm cause bench (a second lane mismatch in the window) and of
       the patched main bench (a second faulted block), ``make metal-sim-cause`` and
       ``metal-sim-rtl``. Saturation at 0xFFFF is not run.
   * - M-4
     - 1.2 is made and checked against a rebuilt 1.1, which can differ from the released one.
     - medium
     - The first 1.2 stage compares the rebuilt 1.1 with the checksum of run 22's DEF and a digest
       of each base layer of its GDS (``eco/metal/base_1_1.txt``) and stops when they differ.
     - ``make metal-base`` in every 1.2 build, and ``make metal-base-selftest``, which sees the
       stage stop on a moved base shape, a moved cell and a changed DEF line (runs 23 and 24).
   * - M-5
     - An upset that clears the only set bit of the single-copy ALARM_CAUSE lets a stray
       ALARM_CLEAR drop the alarm with nothing logged, and no judgement measures it.
     - medium
     - The limit is listed beside the two-copy limit, and both campaigns add a judgement: at the
       end of every run that raised ``alarm``, a bare ALARM_CLEAR must leave it raised, and a
       clear after the write-back must drop it unless a cause is set again (a persisting fault).
     - ``make metal-fault-campaign`` and ``metal-fault-campaign-netlist``; the judgement fails on
       1.1's RTL and final netlist (``make metal-fault-clear-selftest`` and its netlist variant).
       The listed limit itself is shown by the alarm cause bench's limit case. The campaigns do not
       flip ALARM_CAUSE (its bits are data targets), so they cannot reach the limit.

The ECO layouts of releases 1.1 and 1.2 are outside the build since releases 1.3 and 2.1, which
are new layouts. The covers of rows E-1 to E-5 and M-1 to M-5 that name make targets of those
layouts, or CI steps of them, hold at commit a60fd70; the alarm cause bench, its wrong RTLs, the
scan share self-test with a cause flip-flop behind a share and both fault campaigns with the
ALARM_CAUSE and bare-clear judgements run on each grade.

Release 2.0 (170 MHz grade)
---------------------------

The plan of the 170 MHz grade, a second implementation of release 1.2's function with ``core_clk``
at 5.88 ns, was reviewed in the same way before it was carried out. Its seven findings and their
covers:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The grade's outline was not tied to the grade's cells, so its routed utilization could fall
       outside the band of 61 to 63% that the floorplan check holds.
     - serious
     - The floorplan stage sizes the core from the grade's synthesized netlist (flops at their scan
       twins, 1,752,514 um2, times 1.0's growth of 1.155, plus 1,074,474 um2 of macros) at 62.0%,
       which gives a die of 2,765.28 x 1,844.64 um (5.101 mm2, aspect 1.499). The channels are
       130 um, because at 120 um the global route after repair ran one track short at the mouth of
       the south band's east gap.
     - The floorplan and utilization checks on the grade's final layout (``grade-checks`` in
       ``make signoff``): 62.03% routed (run 26). Release 2.1 keeps this outline with channels of
       150 um: 62.05% routed (29).
   * - G-2
     - The SRAM read offset was derived from the Liberty views alone, and a latency set on the
       registers' clock pins is only a figure for placement, since the tree builder does not build
       it, so the offset would never exist in the layout.
     - serious
     - The offset comes from release 1.2's signed-off read path (bank 4 into ``bank_word[39]``,
       -0.337 ns at 5.88 ns, so at least 0.354 ns, planned 0.45 ns), and the clock tree stage
       builds it as a delay cell and a buffer on each leaf of the 736 late registers (99 leaves).
     - The clock report's late group on the routed grade: 0.789 ns after the other ``core_clk``
       registers at the slow corner and 0.340 ns at the fast corner, and the SRAM read class at
       sign-off (run 26).
   * - G-3
     - The grade changes flow scripts that release 1.0 also runs, and nothing in CI shows that 1.0
       still builds as released.
     - medium
     - ``runs/r24_digests_1_0.txt`` holds the SHA-256 of 1.0's synthesized netlist, final DEF and
       hand-off views from run 24. ``make test`` compares the netlist and the DEF once they are
       made (``check-1.0-netlist``, ``check-1.0-def``), and ``make signoff`` compares the views
       (``check-1.0-views``), the GDS by the digest of each layer, since its writer puts the date in
       the file.
     - ``check-1.0-selftest`` fails the check on a DEF with one component moved, a missing netlist
       and an unreadable reference line. A 1.0 built with ``place_density`` 0.61 failed
       ``check-1.0-def`` (DEF ``7e351e3d...`` against ``f9bbef82...``), and passed again with 0.62
       (run 26).
   * - G-4
     - The plan gave the port windows on mixed bases, and ``key_valid`` ends at the enable of a
       clock gate (``u_write_gate``), whose clock arrives ahead of the register mean from which the
       budgets count.
     - small
     - Every window is the period less the budget less the 0.2 ns setup uncertainty
       (``doc/interface.rst``). ``grade/din_take.patch`` fixes the ``din_valid`` and ``din_beat``
       enable fanout at its source, and ``key_valid`` is measured.
     - Sign-off (run 26): ``din_valid`` and ``din_beat`` +0.164 ns, ``din_data`` +0.279 ns,
       ``key_valid`` +0.373 ns. Run 25 had 365 failing endpoints behind
       ``din_valid`` and ``din_beat`` on 1.2's layout.
   * - G-5
     - The crossing bounds and the ``core_rst_n`` bound are set to one ``core_clk`` period and
       shrink with it, but were not a path class of their own.
     - small
     - ``scripts/path_classes.py`` names both classes.
     - Run 25: crossings +3.61 ns and ``core_rst_n`` +1.94 ns on 1.2's layout at 5.88 ns. Run 26:
       +3.878 and +2.798 ns at sign-off.
   * - G-6
     - Hold with the clock offset was to be checked at the fast corner only, although the built
       offset is larger at the slow corner (0.789 ns against 0.340 ns, run 26).
     - small
     - Hold is checked at both corners, and the scan links into the late registers are repaired
       for hold in the shift mode.
     - The sign-off's hold check of both modes at both corners (run 26).
   * - G-7
     - The number of paths that fail at 5.88 ns could be read from release 1.2's layout before
       anything of the grade was built, and the plan did not read it.
     - small
     - Release 1.2's routed database was timed at 5.88 ns on the sign-off's parasitics, and every
       failing endpoint was sorted by path class (``flow/period_timing.tcl``,
       ``scripts/path_classes.py``).
     - Run 25: 883 endpoints in three classes (SRAM read 517, ``din_valid`` and ``din_beat`` 365,
       ``alarm`` 1), WNS -0.341 ns, TNS -75.687 ns. The classifier's self-test stops on four bad
       inputs.

``make test`` runs each grade's tests (``grade-test-155``, ``grade-test-170``) in a make of its own
beside 1.0's tests: the sign-off's lock, design and bench checks with the grade's bench at its
period, the key load run on the RTL without the binding mend, the alarm cause bench and its wrong
RTLs, synthesis, the flow to the final database, the sign-off's early check on the placement and
its routed-design checks, and the equivalence of the final netlist with the grade's RTL. The time
of CI is measured in 29. ``make signoff`` runs the whole sign-off of each grade
(``grade-signoff-155``, ``grade-signoff-170``), one sign-off run at a time, with the project's
checks on its final layout, the equivalence of its final netlist, both fault campaigns and its
hand-off views.
