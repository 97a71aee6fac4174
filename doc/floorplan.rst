Floorplan
=========

The block is a rectangle, wider than it is tall, with the twelve SRAM macros in two bands along its
north and south edges and the logic in the spine between them. The data ports sit on the west and
east edges at the height of the spine, and the key, entropy, register and test ports sit on the
north and south edges in the gap columns between the macros. The settings named below are those of
``flow/config.tcl``. The figures are those of run 13 (commit 12463dd), whose layout the whole
sign-off judged, and the attempts that led to it are in run 12.

Outline
-------

The specification's outline is 62% utilization, and the limit derived from it is a die of at most
5.05 mm2. The floorplan stage sizes the core from the synthesized netlist, with each flip-flop
counted at the placed area of its scan twin (``sg13g2_sdfrbpq_2`` is 65.3 um2 in the LEF against
50.8 um2 for ``sg13g2_dfrbpq_2``), times a growth factor for the clock tree, the repairs and the
tie cells, plus the macros. It stops when the die would exceed ``die_area_max``. A grade's settings
can fix the die instead (``die_width``, ``die_height``): release 1.3 keeps 1.0's die
(``flow/settings_155.tcl``), and release 2.1 keeps 2.0's, which was sized at 62.0% from 2.0's own
netlist, under a ceiling of 7 mm2 and with channels of 150 um between the rows of a band
(``flow/settings_170.tcl``, ``doc/specification.rst``).

The growth is measured, not assumed. With the 0.75 ns transition limit and the sign-off's
parasitics in the repairs, the routed cells of the last attempt of run 12 came to 1.155 times the
cell area with scan twins. At 62% that gives a die of 5.09 mm2, over the limit, so the core is sized
at 62.6%, the lowest utilization whose die fits. The routed design then measures 62.24%, since its
growth came to 1.146.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - flip-flops
     - 14,827
   * - cell area, flops as scan twins
     - 1,746,500 um2
   * - with growth 1.155
     - 2,017,208 um2
   * - macros (11 x 784.48 x 118.78 um, 1 x 416.64 x 118.78 um)
     - 1,074,474 um2
   * - core target at 62.6%
     - 4,938,788 um2
   * - core
     - 2,728.80 x 1,810.62 um
   * - die
     - 2,748.96 x 1,833.30 um, 5.04 mm2
   * - aspect (width over height)
     - 1.499
   * - routed cells (run 13)
     - 2,000,677 um2, utilization 62.24%

The core is inset by 10.08 um on the west and east (21 sites) and 11.34 um on the north and south
(3 rows), so its corner lies on the site grid, the row grid and the 0.42 um Metal1 track pitch. Its
width is rounded up to whole sites and its height to whole rows.

At 1.5:1 the core is 2,729 um wide. Three bank widths take 2,353 um, which leaves two gap columns of
188 um, less than the 200 um of the first floorplans. The columns were narrowed rather than the
aspect raised toward 1.53, because they carry little. On the routed run 11 layout
(``scripts/route_usage.py``) the busiest gap column, between banks 5 and 6, used 44 of its 440 Metal2
tracks, 172 of 440 on Metal4 and 11 of 64 on TopMetal1, and the largest pin group in a column, the
141 key ports, needs 141 of its 390 Metal4 tracks. The spine keeps the height that the narrower
columns save. ``gap_min`` (180 um) is the least that the floorplan stage accepts.

Macros
------

The macros are found by master name. A bank's index comes from its instance name
(``u_keystore.u_bank[r]``), and the pool is the macro under ``u_entropy``. All signal pins of both
masters lie on the bottom edge, so R0 puts them on the south side and MX on the north side. Each
band holds two rows whose pin edges face a shared channel, and its outer row is flush with the core
edge.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - orientation
     - macros, west to east
     - pins face
   * - N1
     - 1,703.18
     - R0
     - banks 0, 1, 2
     - south
   * - N2
     - 1,464.40
     - MX
     - banks 3, 4, pool
     - north
   * - S2
     - 250.12
     - R0
     - banks 5, 6, 7
     - south
   * - S1
     - 11.34
     - MX
     - banks 8, 9, 10
     - north

The columns start at x = 10.08, 982.08 and 1,954.40 um. The outer columns are flush with the west
and east core edges and the middle one is centred on the site grid, which leaves gap columns of
187.52 and 187.84 um. The pool starts at the third column, next to the east gap column.

The channel between the two rows of a band is 120 um, so a band is 357.56 um high and the spine is
1,095.50 um. The channel holds the bank registers, which must sit at the macro pins because the
SRAM clock-to-output takes over 5 ns, and every bank bus runs along it to a gap column. On this
outline, with 96 um channels, global routing left 33 gcell edges over capacity, all horizontal and
all in the south channel beside the gap columns (run 12). Taller channels only moved the overflow:
at 110, 120 and 130 um it fell to 5, 1 and 4 edges, each time on the column of Metal1-to-TopMetal1
via stacks of the TopMetal1 strap nearest a channel end, where the stacks take about a fifth of the
horizontal tracks and the cells crowd at 58 to 74% density against 40% in the middle of the channel.
Two changes act on that cause. The last 30 um of each channel beside a gap column
(``channel_end``) carries a soft placement blockage, so the registers leave the turn of the buses
free, and the core grid has no Metal5 straps over the logic (see Power grid). With both, global
routing passes with the first and most reserving set of layer adjustments.

Every macro has a halo of 6 um, in which no row remains. The gap columns of both bands carry a soft
placement blockage, because the placer otherwise fills them with logic and they must carry the pins
and the bank buses. Opening them beside the channels, so that the crowded channel ends could
spread, doubled the overflow (run 12). A partial blockage (a density limit) is not used, since the
legalizer treats it as a hard one and moved the port buffers up to 290 um away from their pins.

Pins
----

Signal pins are placed by the pin placer within the stretch of edge given for each group.
Horizontal pins are on Metal3 and vertical pins on Metal4, with 20 um kept free at each corner.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - stretch
   * - west
     - ``din_valid``, ``din_ready``, ``din_data``, ``din_beat``, ``din_tag``
     - the spine, y = 368.90 to 1,464.40 um
   * - east
     - ``dout_valid``, ``dout_data``, ``dout_beat``, ``dout_fault``
     - the spine
   * - north
     - ``key_*``
     - west gap column
   * - north
     - ``trng_*``, with ``trng_clk`` and ``trng_rst_n``
     - east gap column
   * - south
     - ``cfg_*``, with ``cfg_clk`` and ``cfg_rst_n``, ``alarm``
     - west gap column
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east gap column

The floorplan stage stops when a port matches no group or two groups. The supply pins are the
TopMetal1 straps of the power grid.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - horizontal
     - 0.44
     - rows
     - follow-pins on the cell rails
   * - Metal5
     - horizontal
     - 2.2
     - 30.24
     - straps over the macros only
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - straps and block supply pins

The pitch is that of a VDD and VSS pair. The rails join TopMetal1 through via stacks at every
strap of their net. The macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) join Metal5
straps that a macro grid draws over each macro, and those join TopMetal1 where they cross it.
``VDD!`` covers only the 38.8 um of each macro next to its pin edge, so the Metal5 pitch is kept
under 38.8 um less the strap width, and every macro gets at least one full ``VDD!`` crossing in
either orientation. Each Metal5 strap is centred in a row (offset 1.89 um).

Over the logic the Metal5 straps carried no current that the rails could not take straight to
TopMetal1, since they joined only TopMetal1, and they took 15% of the Metal5 tracks that the channel
buses need. They were dropped there in run 12. TopMetal2 is not used.

Routing layers
--------------

Signals are routed from Metal2 to TopMetal1. TopMetal2 carries neither signals nor supply, and the
grid uses only Metal1, Metal5 and TopMetal1 for its wires.

Scan
----

After the floorplan, and before the power grid is built, every flip-flop is replaced by its scan
twin in the database. The twin has the scan data and enable pins in addition, so each flop is
replaced by a new instance of the twin under the same name, with the same connections.

.. list-table::
   :header-rows: 1

   * - flop
     - scan twin
   * - ``sg13g2_dfrbpq_2``, ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
   * - ``sg13g2_dfrbp_2``, ``sg13g2_dfrbp_1``
     - ``sg13g2_sdfrbp_2``

After a first global placement the flops are stitched. A flop belongs to the clock port that its
clock pin reaches through buffers and clock gates, and each chain holds flops of one clock. Each
flop also has the share class of its RTL register bit, from ``scripts/share_classes.py``: a share
of set A or B, a word register that carries different shares in turn, a group whose D cone already
holds two shares, or none. Each class forms its own segments, ordered by location, and a flop of
class none stands between segments that must not meet, so that no scan multiplexer joins two shares
of one value (see ``doc/design_review.rst``, R2-1). The segments of a clock are then cut into chains
of at most 600 flops.

A synchronizer's first stage (a flop fed from another clock, a port or a constant within three
gates, that drives the data input of a flop of its own clock) is moved to sit just ahead of its
second stage, so no chain ends on it and its output reaches no other flop. Where the clock tree
stage clocks a group of registers late (``late_registers``, the 170 MHz grade's SRAM read
registers), no chain begins or ends on one of them, since it would then be a port register on the
late clock: the nearest flop of the domain whose move joins no shares takes the end. ``scan_en`` drives every
scan enable through a buffer tree of fanout 8 at most, which the repair builds with the case
analysis of the functional mode lifted. The ``scan_out`` ports of unused chains stay tied low.

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - chains
     - flops a chain
   * - ``core_clk``
     - 14,479
     - 27
     - 447 to 555
   * - ``cfg_clk``
     - 66
     - 1
     - 66
   * - ``trng_clk``
     - 282
     - 1
     - 282

The design needs 29 chains, so ports 29 to 31 of the 32 are unused.
``build/layout/reports/scan_chains.rpt`` lists each chain with its first and last flop, and
``scan_classes.rpt`` the classes.

Placement
---------

Placement reads the restricted slow Liberty (slow_1p08V_125C) and the functional constraints, with
wire capacitance taken 12% over nominal as the sign-off does at that corner. After the first
placement and the stitch, each tied pin gets a tie cell at the pin, with no separation, so that the
repair merges the tie cells whose loads a neighbour serves (10,446 to 3,656). The timing-driven and
routability-driven global placement follows at a target density of 0.62. The 32 copies of the round
mux select (``mix_select``) then move to the median of their loads, a byte position of the state
each, because the placer leaves them by the sequencer that computes their next value, behind
0.8 ns buffer trees. Port buffering, electrical repair with 10% slew and capacitance margins, setup
repair that sizes and buffers but keeps the logic and pin order, and detailed placement follow.
Legalizing moves the buffers that the repair put over macros, so setup repair and legalizing run
once more. The target is a worst setup slack of -0.32 ns or better under ideal clocks.

.. list-table::
   :header-rows: 1

   * - result (run 13)
     - value
   * - worst setup slack
     - 0.242 ns
   * - total negative slack
     - 0 ns
   * - floorplan stage
     - 2 s
   * - placement stage
     - 47 s, of which 16 s global placement, 13 s tie cells, 9 s setup repair, 3 s routing
       estimate

Stages and checks
-----------------

The stages write ``build/layout/2_floorplan.odb`` and ``.def``, then ``3_place.odb`` and ``.def``,
with logs under ``build/layout/logs`` and reports under ``build/layout/reports``. The DEF is the
form that the open tools and the sign-off read.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make floorplan``
     - outline, macros, scan swap, pins and power grid
   * - ``make place``
     - placement, stitch and repair
   * - ``make place-picture``
     - ``build/layout/place.png``
   * - ``make check-floorplan``
     - holds the placed design to the settings
   * - ``make check-floorplan-selftest``
     - runs the check with ``din_ready`` expected on the east edge, and passes only if it fails
   * - ``make check-floorplan-band-selftest``
     - runs the check on the routed DEF with an outline 4% wider and taller, and passes only if it
       fails on utilization under the band
   * - ``make utilization``
     - cells and macros over the core

``scripts/check_floorplan.py`` reads a DEF and the settings. It fails on an outline off the aspect
range or over ``die_area_max`` (5.05 mm2, and 7 mm2 for the 170 MHz grade), a routed utilization outside 61 to 63% (a placed one only above 63%, since
the clock tree and the routed repairs still add cells), a macro out of its row, column or
orientation or facing away from its channel, a macro in a gap column, a cell within a macro halo, a
port off its side, stretch or layer, a supply pin off TopMetal1, any shape above TopMetal1, grid
wires outside Metal1, Metal5 and TopMetal1, an unswapped flop, a flop outside the chains, a chain
over 600 flops or across clocks, a chain that ends on a synchronizer's first stage, and a scan
enable net with a fanout over 8. ``scripts/utilization.py`` measures utilization on the core given
by the settings, because the sign-off figure counts a bounding box instead. Fill and decap cells are
left out of it. Both scripts accept a routed DEF as well (``LAYOUT_CHECK_DEF``).
``scripts/route_usage.py`` counts the routed wires that cross given lines of a routed DEF against
the tracks there, and gave the gap column figures above.
