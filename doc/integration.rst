Integration notes
=================

Chirk-AES is delivered as one hard block, ``chirk_aes``, with the ports of ``doc/interface.rst`` on
its edges and its supply on TopMetal1. This chapter gives what the chip team needs to place,
connect and time the block. The current releases are 1.3 at 155 MHz and 2.1 at 170 MHz, each a
layout of its own (sections `Release 1.3`_ and `Releases 2.0 and 2.1`_). Release 1.3 keeps the
outline, pin sides and supply grid of releases 1.0 to 1.2, whose figures are collected in the table
below, each with the run that made it, and the other sections refer to it.

Figures of the release 1.0 layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 2748.96 x 1833.30 um (5.04 mm2, aspect 1.499)
     - run 13, ``runs/signoff.csv`` and the abstract
   * - setup and hold slack, worst mode and corner
     - 0.233 ns and 0.086 ns
     - run 13, ``runs/signoff.csv``
   * - power at the sustained workload, typical corner
     - 164.9 mW
     - run 13, ``runs/signoff.csv``
   * - static IR drop of each rail, block alone
     - VDD 0.12% (1.5 mV), VSS 0.27% (3.3 mV), of the 3% limit
     - run 13, sign-off check ``ir``
   * - mean clock arrival at the registers
     - slow corner: ``core_clk`` 1.923 ns, ``cfg_clk`` 0.452 ns, ``trng_clk`` 0.741 ns; fast
       corner: 0.755, 0.183 and 0.294 ns
     - views step on the run 13 layout, headers of the hand-off SDCs
   * - scan chains
     - 29, of 66 to 555 flip-flops
     - run 13, ``scan_chains.rpt``
   * - latency and block interval
     - 203 and 100 ``core_clk`` cycles
     - run 13, ``runs/signoff.csv``

Placement and pins
------------------

The block is placed unrotated or mirrored as a whole, since its pins lie on fixed edges. Signal pins
are on Metal3 on the west and east edges and on Metal4 on the north and south edges, kept 20 um
from the corners.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - Metal3
     - ``din_valid``, ``din_ready``, ``din_data``, ``din_beat``, ``din_tag``
   * - east
     - Metal3
     - ``dout_valid``, ``dout_data``, ``dout_beat``, ``dout_fault``
   * - north, west of the memories' gap
     - Metal4
     - ``key_*``
   * - north, east of the gap
     - Metal4
     - ``trng_*``, ``trng_clk``
   * - south, west of the gap
     - Metal4
     - ``cfg_*``, ``cfg_clk``, ``alarm``
   * - south, east of the gap
     - Metal4
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The exact pin shapes are in the abstract ``chirk_aes.lef``. Every layer from Metal1 to TopMetal1 is
blocked over the whole die, so the chip may route across the block on TopMetal2 only, and must
reach each pin from outside the die edge on the pin's own layer.

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 36 for each rail, which run north to south
over the core's height (2.2 um wide, at the pitch and offset of ``flow/config.tcl``). The block
itself has no TopMetal2. The chip's TopMetal2 grid runs east to west across the block and joins
every strap of its rail through TopVia2 where the two cross, so each strap must be crossed by at
least one TopMetal2 line of its rail.

The specification allows 3% static IR drop on each rail. Sign-off measures the block alone with
ideal supplies on its TopMetal1 straps, so the drop of the chip's TopMetal2 grid and of everything
above it comes on top of the block's own. The block uses a small share of the 3% (figures table),
which leaves nearly all of it to the chip's grid. Over the logic the rails join TopMetal1 directly
through via stacks, and Metal5 carries straps over the macros only, so the chip may not rely on a
Metal5 grid inside the block.

Fill and density
----------------

The block is handed over without Activ, GatPoly or metal fill; its rows carry filler cells only.
The kit's density rules, run once on the release layout by the sign-off command's DRC with density
on (``make signoff-drc-density``, run 16), find the block under the kit's minima on every layer
but GatPoly, and over no maximum. Global densities of the whole die:

.. list-table::
   :header-rows: 1

   * - layer
     - block alone
     - kit's global minimum
   * - Activ
     - 34.9%
     - 35%
   * - Metal1
     - 28.8%
     - 35%
   * - Metal2
     - 14.4%
     - 35%
   * - Metal3
     - 19.5%
     - 35%
   * - Metal4
     - 17.9%
     - 35%
   * - Metal5
     - 13.1%
     - 35%
   * - TopMetal1
     - 10.9%
     - 25%
   * - TopMetal2
     - 0%
     - 25%

In each of the 24 windows of 800 x 800 um, Metal2 to Metal5 lie between 8% and 22%, against a
local minimum of 25%. The chip's fill must therefore cover the block's area on Activ, Metal1 to
Metal5 and TopMetal1 from the merged GDS, keeping out of the SRAMs, and TopMetal2 with the chip's
own grid. The abstract blocks Metal1 to TopMetal1 over the whole die, so a fill that reads only
the abstract leaves the block empty. The block's timing was closed without fill: sign-off's
extraction sees no fill capacitance, and the setup margin of +0.233 ns at the slow corner (run 13)
is what the chip's fill may use on the block's paths.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - scan shift period
     - domain
   * - ``core_clk``
     - 6.45 ns (155 MHz)
     - 40 ns (25 MHz)
     - datapath, key banks, pool, stream ports, alarm, register file
   * - ``cfg_clk``
     - 20.0 ns (50 MHz)
     - 40 ns (25 MHz)
     - register port handshake
   * - ``trng_clk``
     - 41.66 ns (24 MHz)
     - 40 ns (25 MHz)
     - entropy FIFO write side

The three clocks are asynchronous to each other, and the block times no path between them. Every
crossing is a synchronizer or is qualified by one. The block's constraints bound each crossing
with ``set_max_delay -ignore_clock_latency`` to one ``core_clk`` period (one shift period in scan
shift) and ``set_false_path -hold``, and the chip's constraints must do the same if they time
through the block's models. Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns on every
clock, and cells and nets are derated by 5% early and late.

Each clock has its own tree inside the block, and the block must be timed with propagated clocks,
since the models give the clock-to-output and setup arcs from the clock port.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. The
resets may be asserted in any order and need not be released together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - released by
   * - ``core_rst_n``
     - 125 ns
     - ``core_clk`` synchronizer
   * - ``cfg_rst_n``
     - 60 ns
     - ``cfg_clk`` synchronizer
   * - ``trng_rst_n``
     - 125 ns
     - ``trng_clk`` synchronizer

Only the wire from each reset port to its synchronizers is timed, to one period of its clock, and
there is no hold check on it. In scan shift ``test_mode`` passes the reset ports straight to the
flip-flops, so the tester holds them inactive while the chains shift. After ``core_rst_n``, the
block takes no data until its keystream generators are seeded from the entropy input, so the TRNG
must deliver at least 72 words first. A key manager that is reset alone must restart any load that
it had begun from round 0 beat 0, or cancel it through KEY_CANCEL.

Port timing
-----------

The delays below are the share of each clock period that lies outside the block, for inputs before
the block's pin and for outputs after it. The port-budget procedures of the sign-off environment
count them from the mean clock arrival at the block's registers, not from the clock port. The
stand-alone SDC therefore names a reference register, the one nearest that mean, with
``-reference_pin``. When the layout is redone, the clock tree changes, and with it the reference
register and the absolute times, so the SDC of the new layout must be taken. Every minimum delay
is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - scan shift
   * - ``din_*`` inputs, ``din_ready``
     - core_clk
     - 2.9 ns
     - 12 ns
   * - ``dout_*`` outputs
     - core_clk
     - 2.6 ns
     - 12 ns
   * - ``key_*`` inputs, ``key_ready``
     - core_clk
     - 3.2 ns
     - 12 ns
   * - ``alarm``
     - core_clk
     - 3.2 ns
     - 12 ns
   * - ``trng_valid``, ``trng_data``
     - trng_clk
     - 18 ns
     - 12 ns
   * - ``cfg_*`` inputs, ``cfg_ack``, ``cfg_rdata``
     - cfg_clk
     - 9 ns
     - 12 ns
   * - ``test_mode``, ``scan_en``
     - core_clk
     - 1.935 ns (30%)
     - 12 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 30% of its period
     - 12 ns

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to drive 15 fF, and the
largest transition inside the block is 0.75 ns. No output has a combinational path from an input.

Scan
----

``test_mode`` opens every clock gate and bypasses the reset synchronizers, and ``scan_en`` selects
the scan path of every flip-flop. Both must be 0 in functional operation. The tester shifts every
chain at 25 MHz, with both held at 1. The chains are stitched by the layout flow, one clock domain
each and at most 600 flip-flops long. The layout of the figures table uses 29 of the 32 ``scan_in``
and ``scan_out`` ports, and the unused outputs are tied low. The chain count and the order of the
flip-flops change with every layout, so the chip's test hookup must take them from the layout
flow's report ``scan_chains.rpt`` of the delivered layout, and must connect all 32 port pairs.

Fault signals
-------------

``alarm`` is a level, held high from the first detected fault until ALARM_CLEAR is written with no
new fault pending. It means that a share set's consistency test or the comparison of two control
copies failed. The result blocks that the fault could reach leave with ``dout_fault`` (the fault
campaigns of run 13 found no wrong block without it in 7,455 runs on the RTL and 5,474 on the
final netlist). What the chip does on
``alarm`` is its own policy.

``dout_fault`` travels with the output beats. A receiver must discard a block in which any beat
carries ``dout_fault``, or whose four beats do not arrive in order in consecutive cycles. The data
of a faulted block is sent as zero. Without an upset ``dout_fault`` has one value for the four
beats of a block, but an upset in the output stage while a block leaves raises it from a later
beat on.

Throughput and latency
----------------------

The block accepts a new input block every 100 ``core_clk`` cycles at eight lanes, which is
198 Mbit/s at 155 MHz, and the first output beat of a block leaves 203 cycles after its last input
beat (figures table). The two slots' blocks leave at least five cycles apart.

Memories
--------

The block holds eleven ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_256x32_c2_bm_bist``. Their BIST ports are tied off inside the block and their
``A_DLY`` pins are tied to 1. The kit gives these macros' fast views at 1.32 V and -55 C only, so
every fast-corner figure on an SRAM path pairs that view with the cells' -40 C view.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with the alarm cause register and two copies of the alarm
flip-flop added by a functional ECO. For the chip, four things change:

- ALARM_CAUSE at 0x30 gives the detector that raised ``alarm`` (``doc/interface.rst``), and ID reads
  version 2. The chip's fault log should read ALARM_CAUSE on ``alarm``, keep it, and clear the bits
  that it has logged with a write of 1. ALARM_CLEAR still clears ``alarm`` alone.
- ``alarm`` is the majority of three flip-flops, so an upset of one of them neither raises nor
  clears it. The port is driven by the majority gate (two ``sg13g2_nand2_2`` and one
  ``sg13g2_o21ai_1`` in front of 1.0's output path) instead of straight by a flip-flop, so its
  clock-to-output delay in the 1.1 models includes the gate.
- 423 spare gates in 47 clusters, each with its own ``sg13g2_tielo``, stand on a 7 by 5 grid over
  the standard-cell area, two clusters a tile in the twelve densest tiles (the lanes and the spine).
  Each cluster holds one ``sg13g2_inv_2``, ``buf_2``, ``nand2_2``, ``nor2_2``, ``xor2_1``,
  ``xnor2_1``, ``a22oi_1``, ``o21ai_1`` and ``mux2_2`` with every input tied low and every output
  open. Their names (``spare_<column>_<row>_<cluster>_<cell>``) and places are in the DEF, and
  ``runs/eco_cells.png`` shows them. A later metal-only change reconnects them. There are no spare
  flip-flops, because a tied scan flip-flop is in no chain, has no RTL register and takes its scan
  data from a tie, which the scan shift, cone and scan share checks reject (run 21).
- Scan chain 5 holds the eight new flip-flops (the alarm's two copies and the six cause bits)
  after ``u_check.alarm`` and grows from 555 to 563 flip-flops. The chip's test hookup must take
  the chain report of the 1.1 layout.

Pins, pin order, outline, the supply grid and the place of every 1.0 cell are those of release 1.0
(the sign-off's frozen check of run 22), so a chip floorplan made for 1.0 takes 1.1 unchanged. The
setup and hold slack of the figures table hold for 1.1 as well (+0.233 and +0.086 ns), its power is
165.0 mW and its utilization 62.37% (run 22). The eight new flip-flops hang on a leaf buffer of
their own, a copy of the alarm's leaf buffer on the same branch of the tree, so their clock arrives
with the alarm's. At commit a60fd70, ``make eco`` builds 1.1 from 1.0's final database, and
``make eco-views`` its hand-off views in ``build/eco/views`` by the recipe of section
`Hand-off views`_. The 1.1 views are made as 1.0's are, from the same unchanged scripts, so their
slow and fast parasitics rest on the same scaled extraction and not on the sign-off's own. The two
differ in method, which is why the views' SDC and Liberty checks compare each view with the
project's timing of the same layout.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with ALARM_CLEAR gated by ALARM_CAUSE, made by re-wiring the
spare gates that release 1.1 placed. Only metal and via layers change, and only from Metal1 to
Metal4 (Via1 to Via3). For the chip, three things change:

- ALARM_CLEAR takes effect only while ALARM_CAUSE is 0, and ID reads version 3
  (``doc/interface.rst``). The chip's fault handler must write the causes it has read back to
  ALARM_CAUSE before it writes ALARM_CLEAR, and compare FAULT_COUNT before and after the write-back.
- The masks of the layers in the mask list below are made again. Every other mask of 1.1 is used
  as it is.
- Spares taken by 1.2 are no longer free for a later change (inventory below). Eleven of the 423
  gates are taken, seven of them ``mux2_2``.

Release 1.2 passes the sign-off (run 24, ``doc/releases.rst``). Its setup and hold slack are those
of 1.1 (+0.233 and +0.086 ns), and its power and utilization are unchanged (165.0 mW, 62.37%).

Pins, pin order, outline, supply grid, every cell and its place, and the layers from Via4 up are
those of release 1.1 (the sign-off's frozen check with ``base_layers`` and those layers). At commit
a60fd70, ``make metal`` builds 1.2 from 1.1's final database, after checking that database against
the release (``eco/metal/base_1_1.txt``: the checksum of run 22's DEF and a digest of each base
layer of its GDS), and ``make metal-views`` writes the 1.2 hand-off views in ``build/metal/views``.

Masks
~~~~~

The list was generated at commit a60fd70 by ``make metal-masks`` (``scripts/gds_layers.py``),
which compares the 1.1 and 1.2 GDS layer by layer. Only drawing layers are masks; the pin and label
layers of a metal are drawn with it.

.. include:: ../runs/r24_masks.rst

Spares after 1.2
~~~~~~~~~~~~~~~~

The inventory was generated by ``make metal-spares`` at commit a60fd70
(``scripts/spare_inventory.py``) from the 1.2 DEF. Run 24's route takes the same spares, and its
inventory is the same as run 23's.

.. include:: ../runs/r23_spares.rst

Release 1.3
-----------

Release 1.3 is release 1.2's function with the key store binding mended (``doc/interface.rst``),
synthesized and laid out anew at 155 MHz by 1.0's flow on 1.0's outline. It is not a change of
1.2's layout, so every mask is made again. For the chip:

- Outline, pin sides and layers, the supply straps and the macro places are those of releases 1.0
  to 1.2, so the block keeps its place in a chip floorplan made for them. The pin placer chose the
  pins' places on their edges again, and 540 of the 593 pins stand elsewhere than in 1.0, so
  the chip's routing to the block must be redone from 1.3's abstract.
- Ports, registers, ID (version 3) and every figure in cycles are 1.2's. Only the key port's timing
  of ``key_ready`` at a slot hand-over differs from 1.0 to 1.2 (``doc/interface.rst``).
- The alarm's three copies and their vote stand beside the south ``alarm`` pin.
- The spares of 1.1 and 1.2 are gone. A later metal-only change has no spare gates to take.
- The scan chains are those of 1.3's layout: 29 chains of at most 554 flip-flops, listed in
  ``build/grade_155/layout/reports/scan_chains.rpt``.

.. list-table:: Figures of release 1.3 (run 29)
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst mode and corner
     - +0.2105 ns and +0.0691 ns
   * - worst slew, slow corner
     - 0.6771 ns
   * - power at the sustained workload, typical corner
     - 162.97 mW
   * - static IR drop, worst rail, block alone
     - 0.18%
   * - routed utilization (floorplan check)
     - 62.16%
   * - mean ``core_clk`` arrival at the registers, slow and fast corners
     - 1.793 ns (slow) and 0.767 ns (fast)

``make GRADE=155 grade-signoff`` signs off release 1.3 with its checks and writes its hand-off set
into ``build/grade_155/views`` by the recipe of section `Hand-off views`_, from 1.3's final database
with ``constraints/func.sdc``, and ``make signoff`` does so too. The sign-off report is
``build/signoff/chirk_aes_155/report.json``.

Releases 2.0 and 2.1
--------------------

Release 2.0 is the 170 MHz grade of release 1.2's function, and release 2.1 that of 1.3's. Each is a
second implementation, synthesized and laid out anew, not a change of a 155 MHz layout. Release 2.1
keeps 2.0's outline, and its channels between the macro rows of a band are 150 um instead of 130 um.
For the chip, these things differ from the 155 MHz releases:

- ``core_clk`` runs at 5.88 ns (170 MHz). ``cfg_clk``, ``trng_clk``, the scan shift period and the
  port budgets in ns stay as in the tables above, except that ``test_mode`` and ``scan_en`` take
  30% of the shorter period (1.764 ns). The windows left inside the block are given in
  ``doc/interface.rst``. Ports, registers, ID (version 3) and every figure in cycles are those of
  the 155 MHz releases, so the block accepts a new input block every 100 cycles (217.6 Mb/s at
  170 MHz), and its latency is 203 cycles.
- The outline is larger and the pins stand elsewhere, so the grade is not a drop-in footprint for
  the 155 MHz block (table below). 416 of release 2.1's 593 pins stand elsewhere than in 2.0,
  since the pin placer chose their places on their edges again and the west and east edges'
  stretch, the height of the spine, is 40 um shorter.
- The registers that take the SRAM read data (the 704 ``bank_word`` bits and the pool's 32
  ``reseed_data`` bits) are clocked later than the other ``core_clk`` registers, behind a delay cell
  on each of their leaves, by 0.808 ns at the slow corner and 0.355 ns at the fast one in 2.1
  (clock report, run 29; 0.789 and 0.340 ns in 2.0). None of them is a port register, so the
  port arcs of the models do not include the offset. ``doc/specification.rst`` derives it.
- The scan chains are those of the grade's layout: 29 chains of at most 554 flip-flops in 2.1,
  listed in ``build/grade_170/layout/reports/scan_chains.rpt``. No chain begins or ends on a late
  register.

.. list-table:: Outlines of the two grades
   :header-rows: 1

   * - figure
     - 155 MHz, releases 1.0 to 1.3
     - 170 MHz, releases 2.0 and 2.1
   * - die
     - 2,748.96 x 1,833.30 um
     - 2,765.28 x 1,844.64 um
   * - die area
     - 5.040 mm2
     - 5.101 mm2
   * - aspect
     - 1.499
     - 1.499
   * - channel between the macro rows of a band
     - 120 um
     - 130 um (2.0), 150 um (2.1)
   * - routed utilization
     - 62.24% (1.0), 62.37% (1.1 and 1.2), 62.16% (1.3)
     - 62.03% (2.0), 62.05% (2.1)
   * - source
     - runs 13, 22, 24 and 29
     - runs 26 and 29

The grade's die is 16.32 um wider and 11.34 um taller. Its pins keep the sides, layers and gap columns
of section `Placement and pins`_, with 137 pins on the west, 132 on the east, 176 on the
north and 146 on the south, and are spread again over the longer edges, so no pin keeps its
155 MHz coordinates. A chip floorplan made for the 155 MHz releases must therefore be redone for the
grade, from the grade's abstract. The supply straps keep the width and pitch of section `Power`_,
and across the wider core there are 36 for ``VDD`` and 37 for ``VSS`` (run 26).

Release 2.1 takes 191.76 mW on the sustained workload at the typical corner, against 162.97 mW for
1.3 (run 29). Its static IR drop is at most 0.23% of the supply, and its setup margin at the
slow corner, which the chip's fill may use, is +0.2478 ns.

``make GRADE=170 grade-signoff`` signs off release 2.1 with its checks and writes its hand-off set
into ``build/grade_170/views``, and ``make signoff`` does so too. The set holds the same files as
1.0's, written by the recipe of the next section from the grade's final database with the grade's
constraints, whose functional SDC is resolved from ``constraints/func_170.sdc``. As with 1.0, the
slow and fast models and SPEF rest on scaled parasitics. The sign-off report is
``build/signoff/chirk_aes_170/report.json``.

Hand-off views
--------------

``make views`` builds the hand-off set in ``build/views`` from the final layout, and ``make signoff``
builds it too. Like every stage, it runs again only when the content of an input changes. The set,
the checksum of each file and the estimates are listed in ``manifest.txt``. The slow and fast SPEF
and Liberty files also say in a comment at their head that they rest on estimates.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - estimate
   * - ``chirk_aes.gds``
     - the final layout
     - no
   * - ``chirk_aes.v``
     - the final netlist, without fill cells
     - no
   * - ``chirk_aes.lef``
     - the abstract
     - no
   * - ``chirk_aes_typ_1p20V_25C.lib``, ``.spef``
     - timing model in functional mode and parasitics
     - no
   * - ``chirk_aes_slow_1p08V_125C.lib``, ``.spef``
     - timing model in functional mode and parasitics
     - yes, parasitics scaled from the typical rules
   * - ``chirk_aes_fast_1p32V_m40C.lib``, ``.spef``
     - timing model in functional mode and parasitics
     - yes, parasitics scaled, SRAMs at -55 C
   * - ``chirk_aes_func_slow_1p08V_125C.sdc``, ``chirk_aes_func_fast_1p32V_m40C.sdc``,
       ``chirk_aes_shift_slow_1p08V_125C.sdc``, ``chirk_aes_shift_fast_1p32V_m40C.sdc``
     - stand-alone constraints of each mode and timed corner, with resolved values
     - no, but valid for this layout only
   * - ``sdc_check.txt``, ``liberty_check.txt``, ``cell_audit.txt``
     - the checks of the views, below
     -

Each corner's model and SPEF are written by a router session of their own, because with several
corners loaded the fast model can take the slow corner's clock-to-output delays. The model is
written from the functional constraints without their ``set_driving_cell`` line, since a driver on
a clock port would be counted into every arc.

.. list-table::
   :header-rows: 1

   * - corner
     - cell view
     - SRAM view
     - extraction rules
   * - ``slow_1p08V_125C``
     - slow_1p08V_125C
     - slow_1p08V_125C
     - the kit's rules, coupling x1.10, fringe x1.15, resistance x1.17
   * - ``typ_1p20V_25C``
     - typ_1p20V_25C
     - typ_1p20V_25C
     - the kit's rules
   * - ``fast_1p32V_m40C``
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - the kit's rules, coupling x0.90, fringe x0.85, resistance x0.83

The kit gives one set of extraction rules for the flow, so the slow and fast SPEF are estimates. Their
factors are the medians by which the kit's own maximum and minimum rule sets differ from the nominal
set of the same family. The typical SPEF is the flow's own extraction.

Each model holds the setup and hold checks of the inputs and the clock-to-output arcs of the
outputs, all against the clock port, and the earliest and latest insertion delay of each clock
tree. The checks already carry the block's 5% derates, and the clock-to-output arcs carry none, so
the chip's own cell derates apply to them.

The models do not cover the following:

* scan shift, which is timed only on the flat layout with the ``chirk_aes_shift_*.sdc`` files
* ``scan_en`` and ``test_mode``, which are held low, the unread inputs ``cfg_addr[1:0]`` and
  ``cfg_wdata[31:16]``, and the scan ports without a chain, so these ports have no arc
* recovery and removal at the reset ports, which carry only the one-period bound of their
  ``set_max_delay`` as a setup arc
* path exceptions with ``-through`` or ``-to``, which the model leaves out. The block has such
  exceptions only between its own registers, so no port arc depends on them.

The SDC of each mode and corner is written by reading the project's constraints in the router with
the final netlist and that corner's SPEF and recording every constraint command with its resolved
arguments, so it holds no ``source``, procedure or computation, and it keeps the comments of the
project's constraints. It needs nothing but the block's netlist, or its models. There is one for
each timed corner because the port budgets count from the register nearest the mean clock arrival,
which is another register at the fast corner than at the slow one. A single SDC resolved at the
slow corner read the fast corner's setup 11.9 ps apart from the project's constraints on the
run 13 layout.

``make views`` fails on any of the following:

* a view is missing or empty, the abstract's size is not the die's, or it lacks a port, an
  obstruction or a supply pin
* a model or SPEF lacks a port, or a model has no setup and hold check on a ``din_*`` input or no
  clock-to-output arc on a ``din_*`` or ``dout_*`` output
* a hand-off SDC holds a line that is not a plain SDC command
* the worst setup or hold slack under a hand-off SDC differs by more than 0.001 ns from that under
  the project's constraints, in its mode and corner, or the constraints that the timer holds after
  reading the two differ at the slow corner (``sdc_check.txt``)
* a setup or clock-to-output arc of the model differs by more than 0.02 ns from the router's timing
  of the same port on the flat layout with the corner's SPEF, for samples of the west, east, north
  and south ports at every corner (``liberty_check.txt``)
* the cell audit of the final netlist, DEF and GDS finds a withdrawn or unknown cell
  (``cell_audit.txt``)

``make views-selftest`` shows that these checks fail on an abstract without ``din_valid``, on a slow
model without ``din_valid``'s checks, on an empty SPEF, on an SDC that sources a file, on a func SDC
with a setup uncertainty of 0.3 ns, and on a slow model whose ``din_valid`` setup arc is changed.
``VIEWS_LAYOUT_DIR``, ``VIEWS_LIB_DIR`` and ``VIEWS_DIR`` take the views from another layout and
restricted library, and put them in another folder.
