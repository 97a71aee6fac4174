Run 18: the alarm cause register as a functional ECO on the 1.0 layout
=======================================================================

Release 1.1 adds ALARM_CAUSE (:doc:`../doc/interface`). The change was made on a copy of the frozen
RTL by ``eco/rtl.patch``, synthesized with 1.0's script and lists (81,475 cells against 1.0's
81,679, with six more flip-flops), and then patched into 1.0's final database by ``make eco``. This
run is that ECO on the working tree (routed DEF SHA-256 ``895c1203...``), with a whole sign-off
of ``chirk_aes_eco`` from the same files. Run 19 rebuilds it from a clean checkout.

.. image:: eco_cells_r18.png
   :width: 800

The spares are in red and the patch's 65 cells in blue (``make build/eco/layout/eco_cells.png``).

Patch
-----

``scripts/eco_match.py`` simulates the routed netlist and the patched synthesis between their
registers, with ``scan_en`` and ``test_mode`` at 0, in nine rounds of 1,024 patterns biased from
2^-12 to 1 - 2^-12. Six registers are new (``u_check.alarm_cause[5:0]``) and eight have a new next
state (``u_regs.u_core.read_data`` bits 0 to 5 for the read of 0x30, and bits 8 and 9 for the
version in ID). Every other register and output keeps its function, which the script checks before
it writes the plan.

A cause bit's D cone is copied from the patched synthesis down to the nets whose values equal a net
of the layout, so each cause joins the net that carries it in 1.0 where one exists (E-2):

.. list-table::
   :header-rows: 1

   * - bit
     - cause
     - joined in the 1.0 layout
     - cells copied
   * - 0
     - ``block_alarm``
     - ``_061727_`` (the or3 of the keyed code error term), ``u_check.split_q``, ``net15853``
     - 7
   * - 1
     - ``output_mismatch``
     - ``_022242_``, and ``_009209_`` and ``_009813_`` through inverters
     - 6
   * - 2
     - ``sequencer_mismatch``
     - ``u_seq.mismatch``
     - 5
   * - 3
     - OR of the eight lane flags
     - the eight ``u_lane[*].u_lane.mismatch`` flip-flops (lane 3 through ``net15583``); no 1.0
       net carries their OR, which synthesis merged into the alarm's wider OR, so a 3-input and a
       4-input OR are copied
     - 9
   * - 4
     - ``keystore_mismatch``
     - ``u_keystore.mismatch``
     - 5
   * - 5
     - ``input_mismatch``
     - ``u_din.mismatch``
     - 3

All six share the write-1-to-clear decode, which joins 1.0's decode of the access address
(``_021324_``, ``_021326_``, ``_021336_``) and ``access_data``. A register whose next state only
gains bits takes the 1.0 next state OR a short term, and one that only loses bits (ID bit 8) the
1.0 next state AND NOT a term, so each keeps its 1.0 cone and the patch puts one gate in front of
it. The term is an AND of at most eight nets of the patched cone, and it is checked exactly on
decision diagrams of both next states. A first version chose the terms on the patterns alone, and
the equivalence check of the final netlist found read data bits 0 and 2 wrong, which is why the
exact check was added. A plain copy of the read data cones had instead added 88 cells and removed
55, and left read data bit 3 at -1.99 ns, because the copied gates sat up to 90 um from their loads
behind 1.0's deepest read path.

The new flip-flops are ``sg13g2_sdfrbpq_2``, stitched behind ``u_check.alarm`` (class none) in
chain 5, which grows from 555 to 561 flip-flops (E-1). They have a scan enable buffer and a reset
buffer of their own, because the alarm's nets already drive eight pins, and each takes the nearest
leaf of the core clock tree with room, since the alarm's leaf had none (all six landed on
``clknet_leaf_23_core_clk``).

.. code-block:: text

   cells added: 65 (6 sg13g2_sdfrbpq_2, 2 sg13g2_buf_2, 7 sg13g2_or2_2, 19 sg13g2_inv_2, ...)
   cells removed: 0
   pins moved: 9
   scan: 6 flip-flops after u_check.alarm in chain 5, now 561 flip-flops

Layout
------

``flow/eco_patch.tcl`` reads 1.0's ``6_final.odb``, removes the fill, opens an incremental global
route, applies the plan, adds the spares, places the new cells at the mean of what they connect to
and legalizes them with every 1.0 cell locked, destroys the wires of the 165 nets whose pins
changed and ends the incremental route. It then repairs slew, capacitance and timing with every 1.0
cell and net held, so the repair can only buffer or size new cells (E-3): the estimate's hold of
-0.047 ns on the cause flip-flops became +0.091 ns with 15 hold buffers. ``flow/eco_route.tcl``
routes the changed nets in detail, and 1.0's own ``flow/finish.tcl`` runs unchanged on the result
(fill, checks, final views, extraction).

Spares: 47 clusters of ``sg13g2_inv_2``, ``buf_2``, ``nand2_2``, ``nor2_2``, ``xor2_1``,
``xnor2_1``, ``a22oi_1``, ``o21ai_1`` and ``mux2_2``, each with a ``sg13g2_tielo`` that ties every
input, outputs open, ``dont_touch`` and named ``spare_<column>_<row>_<cluster>_<cell>``: one cluster
for each tile of a 7 by 5 grid that holds standard cells, and a second in the twelve tiles that hold
more than 1.5 times the mean, which are those of the lanes and the spine. That is 423 spare gates
(0.52% of the synthesized cell count) and 47 tie cells. No spare flip-flop was added: a spare flip-flop would need a
clock and a scan position, and a ``dont_touch`` flip-flop stops the tree builder, so it was left
out rather than tried in this run.

.. list-table:: Stage times (this machine, 8 threads)
   :header-rows: 1

   * - ECO stage
     - time
   * - match (``scripts/eco_match.py``)
     - 21 s
   * - patch, spares, placement, incremental global route, repair (``flow/eco_patch.tcl``)
     - 55 s, 25 of them reading the database
   * - detailed route of the changed nets, extraction (``flow/eco_route.tcl``)
     - 72 s, 3 of them routing
   * - finish (1.0's ``flow/finish.tcl``)
     - 69 s
   * - ``make eco`` in all, with the GDS
     - 3.8 to 4.1 minutes

1.0's layout from its netlist (floorplan 1 s, placement 32 s, clock tree 46 s, route 99 s with
18 s of detailed routing, finish 70 s) took 4.2 minutes in the same session, without its GDS, which
was unchanged. The router is
fast on this design, so the ECO saves no time here. Its value is the layout that it keeps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 17)
     - 1.1 (this run)
   * - sign-off setup, slow corner
     - +0.233 ns
     - +0.233 ns
   * - sign-off hold, fast corner
     - +0.086 ns
     - +0.086 ns
   * - flow setup / hold after extraction
     - +0.160 / +0.055 ns
     - +0.159 / +0.055 ns
   * - cell area
     - 2.001 mm2
     - 2.007 mm2
   * - utilization (``scripts/utilization.py``)
     - 62.24%
     - 62.37%
   * - power
     - 164.87 mW
     - 164.93 mW

The sign-off of ``chirk_aes_eco`` (``signoff run signoff/chirk_aes_eco.toml``, 25.5 minutes at
-j 11) passed 30 checks and failed only ``record``, which needs a committed row for the new name:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 624 s
   PASS  slack        39 of 39 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  lvs          11 of 11 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1517 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chirk_aes_eco: run once with --record, and commit it
   frozen figures: cells_added=550 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=346

The frozen check keeps pins, pin order, outline and placement of 1.0's final DEF; fill cells are
not counted. The goals bound cells moved, resized and removed at 0, cells added at 560 and nets
rerouted at 400 (the router also reroutes neighbours of the 165 changed nets and clock trunks).

The project's checks on the ECO (``make eco-checks eco-scan-shares-selftest``) passed: equivalence
of the final netlist with the patched RTL (exit 0), cell audit with the spares, four-state run of
the final netlist (which reads ID version 2 and ALARM_CAUSE 0), scan shift through all 29 chains,
cone check, scan share check (0 of 14,804 links join two shares), control copies, floorplan,
utilization and clock report. The scan share self-test fails on all three bad netlists, the third
trading ``u_check.alarm_cause[0]`` with a flip-flop of share a0, where the check reports the link
that joins the a0 neighbour with the cause's cone (E-1).

The mutant check on the patched RTL, with the draw as it is, caught 29 of 30 over all modules and
18 of 20 in control logic. The survivors were 7 and 93, as in 1.0 (``tb/README.rst``), and 92
(``u_lane[2].u_lane.tag_b[17]`` stuck at 1 in lane 2's set B write enable). The testbench's own run
of the same check on the same RTL proved 92 equivalent (19 of 20), so no test can catch it, and this
run's proof, on a busier machine, did not decide it. None of the draw falls in the new logic; the
hand-made changes of the new logic each fail the ``fault`` run or the alarm cause bench
(``tb/README.rst`` of the patched copy).

Not done in this run: the fault campaigns and hand-off views of 1.1, which run 19 runs.
