Floorplan
=========

The block is a rectangle, wider than it is tall, with the twelve SRAM macros in two bands along its
north and south edges and the logic in the spine between them. The data ports sit on the west and
east edges at the height of the spine, and the key, entropy, register and test ports sit on the
north and south edges in the gap columns between the macros. The settings named below are those of
``flow/config.tcl``, and the figures are those of the netlist that the layout was last built from.

Outline
-------

The core is sized from the synthesized netlist at 62% utilization with the macros counted. Each
flip-flop is counted at the placed area of its scan twin, because every flop is swapped before
placement (``sg13g2_sdfrbpq_2`` is 65.3 um2 in the LEF against 50.8 um2 for ``sg13g2_dfrbpq_2``).
The cell area then grows by 20% for the clock tree and timing repair. The floorplan stage computes
the outline from the netlist and the LEF each time it runs and writes the figures to
``build/layout/reports/outline.rpt``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - flip-flops
     - 14,827
   * - cell area, flops as scan twins
     - 1,745,986 um2
   * - with 20% growth
     - 2,095,183 um2
   * - macros (11 x 784.48 x 118.78 um, 1 x 416.64 x 118.78 um)
     - 1,074,474 um2
   * - core at 62%
     - 5,112,351 um2
   * - core
     - 2,776.32 x 1,844.64 um
   * - die
     - 2,796.48 x 1,867.32 um, 5.22 mm2
   * - aspect (width over height)
     - 1.498

The die is 1.5 times as wide as it is tall. The core is inset by 10.08 um on the west and east
(21 sites) and 11.34 um on the north and south (3 rows), so its corner lies on the site grid, on the
row grid and on the 0.42 um Metal1 track pitch. Its width is rounded up to whole sites and its height
to whole rows. Each row of macros needs three bank widths and two gap columns of at least
``gap_min`` (200 um), 2,753.44 um in all. A netlist so small that the 62% core is narrower widens the
core to that width, and the report says so. The outline can be frozen by setting
``LAYOUT_DIE_WIDTH`` and ``LAYOUT_DIE_HEIGHT``.

Macros
------

The macros are found by master name. A bank's index comes from its instance name
(``u_keystore.u_bank[r]``), and the pool is the macro under ``u_entropy``. All signal pins of both
macros lie on the bottom edge of the master, so R0 puts them on the south side and MX on the north
side. Each band holds two rows whose pin edges face a shared channel, and its outer row is flush with
the core edge.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - orientation
     - macros, west to east
     - pins face
   * - N1
     - 1,725.86
     - R0
     - banks 0, 1, 2
     - south
   * - N2
     - 1,527.08
     - MX
     - banks 3, 4, pool
     - north
   * - S2
     - 210.12
     - R0
     - banks 5, 6, 7
     - south
   * - S1
     - 11.34
     - MX
     - banks 8, 9, 10
     - north

The three columns start at x = 10.08, 998.40 and 1,986.56 um. The outer columns are flush with the
west and east core edges, and the middle one is centred on the site grid, which leaves gap columns
of 203.84 and 203.68 um. The pool starts at the third column, next to the east gap column. The channel
between the two rows of a band is 80 um, so a band is 317.56 um high and the spine between the bands
is 1,198.18 um. The channel holds the bank registers, which must sit at the macro pins because the
SRAM clock-to-output takes over 5 ns. The key store's registers and their logic need about a third
of the two channels, which leaves room for the pin escape of six macro edges in each.

Every macro has a halo of 6 um, in which no row remains. The gap columns of both bands carry a soft
placement blockage, because the placer otherwise fills them with logic and they must carry the
pins and the bank buses. A partial blockage (a density limit) is not used, since the legalizer
treats it as a hard one and moved the port buffers up to 290 um away from their pins.

Pins
----

Signal pins are placed by the pin placer within the stretch of edge given for each group. Horizontal
pins are on Metal3 and vertical pins on Metal4, with 20 um kept free at each corner.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - stretch
   * - west
     - ``din_valid``, ``din_ready``, ``din_data``, ``din_beat``, ``din_tag``
     - the spine, y = 328.90 to 1,527.08 um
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
     - straps over the core and the macros
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - straps and block supply pins

The pitch is that of a VDD and VSS pair. The rails join TopMetal1 through via stacks, the Metal5
straps join TopMetal1 where they cross, and the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) join the Metal5 straps that cross them. ``VDD!`` covers only the 38.8 um of each macro
next to its pin edge, so the Metal5 pitch is kept under 38.8 um less the strap width, and every macro
gets at least one full ``VDD!`` crossing in either orientation. Each Metal5 strap is centred in a
row (offset 1.89 um), because a strap over a rail of the other net would block every via stack of
that rail. TopMetal2 is not used.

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

The present netlist uses ``sg13g2_dfrbpq_2`` alone. After a first global placement the flops are
stitched by location. A flop belongs to the clock port that its clock pin reaches through buffers
and clock gates, and each chain holds flops of one clock. Each clock gets as many chains as 550 flops
a chain need, or 600 if the scan ports would not suffice for 550. The flops of a clock are cut by x
into strips of equal count, and each chain runs north through the west half of its strip and south
through the east half, so that it starts and ends near the south edge. Chains take the lowest port
numbers, matched to the ports in order of x.

A synchronizer's first stage (a flop fed from another clock, a port or a constant within three gates,
that drives the data input of a flop of its own clock) is moved to sit just ahead of its second
stage, so no chain ends on it and its output reaches no other flop. ``scan_en`` drives every scan
enable through a buffer tree of fanout 8 at most, which the repair builds with the case analysis of
the functional mode lifted. The ``scan_out`` ports of unused chains stay tied low.

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - chains
     - flops a chain
   * - ``core_clk``
     - 14,375
     - 27
     - 532 to 533
   * - ``cfg_clk``
     - 66
     - 1
     - 66
   * - ``trng_clk``
     - 282
     - 1
     - 282

The design needs 29 chains, so ``SCAN_CHAINS`` can be 29. Ports 29 to 31 are unused at 32.
``build/layout/reports/scan_chains.rpt`` lists each chain with its first and last flop.

Placement
---------

Placement reads the restricted slow Liberty (slow_1p08V_125C) and the functional constraints. After
the first placement and the stitch, each tie cell output is split so that every tied pin has its own
tie cell. The timing-driven and routability-driven global placement follows at a target density of
0.62, then port buffering, electrical repair with 10% slew and capacitance margins, setup repair
that sizes and buffers but keeps the logic and pin order, and detailed placement. Legalizing moves
the buffers that the repair put over macros, so setup repair and legalizing run once more. Slacks
are taken with ideal clocks, the scan flops and clock gates in the netlist, 5% derates and 200 ps of
setup uncertainty. The target is a worst setup slack of -0.32 ns or better.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - worst setup slack
     - 0.066 ns (bank output registers behind the SRAM clock-to-output)
   * - total negative slack
     - 0 ns
   * - utilization, cells and macros over the core
     - 57.80%
   * - slew, capacitance and fanout violations
     - none
   * - global routing estimate
     - 19.9% of the tracks, no overflow
   * - floorplan stage
     - 2 s
   * - placement stage
     - 26 s, of which 9 s global placement, 8 s tie cells, 5 s setup repair, 3 s routing estimate

The reset tree built by the placer is a deep string of buffers (about 5.6 ns to the farthest
register), which meets recovery with 0.34 ns to spare before the clock tree. The routing estimate is
not saved with the placed design.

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
   * - ``make utilization``
     - cells and macros over the core

``scripts/check_floorplan.py`` reads a DEF and the settings. It fails on an outline off the aspect
range or over 7 mm2, a utilization over 62%, a macro out of its row, column or orientation or facing
away from its channel, a macro in a gap column, a cell within a macro halo, a port off its side,
stretch or layer, a supply pin off TopMetal1, any shape above TopMetal1, grid wires outside Metal1,
Metal5 and TopMetal1, an unswapped flop, a flop outside the chains, a chain over 600 flops or across
clocks, a chain that ends on a synchronizer's first stage, and a scan enable net with a fanout over 8.
``scripts/utilization.py`` measures utilization on the core given by the settings, because the
sign-off figure counts a bounding box instead. Fill and decap cells are left out of it.
Both scripts accept a routed DEF as well (``LAYOUT_CHECK_DEF``).
