Integration notes
=================

Chirk-AES is delivered as one hard block, ``chirk_aes``, with the ports of :doc:`interface` on its
edges and its supply on TopMetal1. This chapter gives what the chip team needs beyond the ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 6.45 ns (155 MHz)
     - datapath, key banks, pool, stream ports, alarm, register file
   * - ``cfg_clk``
     - 20.0 ns (50 MHz)
     - register port handshake
   * - ``trng_clk``
     - 41.66 ns (24 MHz)
     - entropy FIFO write side

The three clocks are asynchronous to each other, and the block times no path between them. Every
crossing is a synchronizer or is qualified by one. In the block's constraints each crossing is
bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and the chip's
constraints should do the same if they time through the block's abstract. In scan shift all three
clocks run at 25 MHz.

Port timing
-----------

The port budgets are counted from the mean clock arrival at the block's registers. The bus bridge,
the DMA engine and the key manager must register the port signals within those budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``din_*`` inputs, ``din_ready``
     - core_clk
     - 2.9 ns
   * - ``dout_*`` outputs
     - core_clk
     - 2.6 ns
   * - ``key_*`` inputs, ``key_ready``
     - core_clk
     - 3.2 ns
   * - ``alarm``
     - core_clk
     - 3.2 ns
   * - ``trng_valid``, ``trng_data``
     - trng_clk
     - 18 ns
   * - ``cfg_*``
     - cfg_clk
     - 9 ns, both ways
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 30% of the period

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to drive 15 fF. The
outputs come from flip-flops, ``dout_valid``, ``dout_beat`` and ``dout_fault`` through a few gates
that combine the two output sequencers, so no output, ``din_ready`` and ``key_ready`` among them,
carries a combinational path from any input.

The receiver of the output port must discard a block in which any beat carries ``dout_fault``, or
whose four beats do not arrive in order in consecutive cycles. Without an upset ``dout_fault`` has
one value for the four beats of a block, but an upset in the output stage while a block leaves
raises it from a later beat on.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``trng_rst_n`` are asserted asynchronously and released inside the
block through synchronizers. Each must be held for its minimum length (125 ns, 60 ns and 125 ns).
The resets need not be released together. A key manager that is reset alone must restart any load
that it had begun from round 0 beat 0, or cancel it through KEY_CANCEL.

After ``core_rst_n``, the block takes no data until its keystream generators are seeded from the
entropy input, so the TRNG must deliver at least 72 words first.

Scan
----

``test_mode`` opens every clock gate and passes the reset ports straight to the flip-flops.
``scan_en`` selects the scan path of every flip-flop. The chains are stitched by the layout flow,
one clock domain each and at most 600 flip-flops long. The current layout uses 29 of the 32
``scan_in`` and ``scan_out`` ports; the unused outputs are tied low. The chain order is the layout
flow's report ``scan_chains.rpt``.

Memories
--------

The block holds eleven ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_256x32_c2_bm_bist``. Their BIST ports are tied off inside the block and their
``A_DLY`` pins are tied to 1. The kit gives these macros' fast views at 1.32 V and -55 C only, so
every fast-corner figure on an SRAM path pairs that view with the cells' -40 C view.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south and are where the chip's
TopMetal2 lands. TopMetal2 is not used inside the block. The block's share of the static IR drop
limit is 3% of the supply on each rail, at the power of the sustained workload, and the chip grid's
own drop comes on top of it.

Hand-off views
--------------

``make views`` builds the hand-off set in ``build/views`` from the final layout, and ``make signoff``
builds it too. Like every stage, it runs again only when the content of an input changes. The set
and the checksum of each file are listed in ``manifest.txt``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``chirk_aes.gds``
     - the final layout
   * - ``chirk_aes.v``
     - the final netlist, without fill cells
   * - ``chirk_aes.lef``
     - the abstract
   * - ``chirk_aes_<corner>.lib``
     - the timing model in functional mode, one for each corner
   * - ``chirk_aes_<corner>.spef``
     - the parasitics of the final layout, one for each corner
   * - ``chirk_aes_func.sdc``, ``chirk_aes_shift.sdc``
     - the block's constraints in functional and scan shift mode

The abstract has the die's size, every port as a pin on its own layer (Metal3 on the west and east
edges, Metal4 on the north and south edges) with its antenna values, and ``VDD`` and ``VSS`` on
the TopMetal1 straps. Every layer from Metal1 to TopMetal1 is blocked over the whole die, so the
chip routes across the block on TopMetal2 only.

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
the chip's own cell derates apply to them. The insertion delay is counted only where the clock is
propagated, so the chip must time the block with propagated clocks.

The models do not cover the following:

* scan shift, which is timed only on the flat layout with ``chirk_aes_shift.sdc``
* ``scan_en`` and ``test_mode``, which are held low, the unread inputs ``cfg_addr[1:0]`` and
  ``cfg_wdata[31:16]``, and the scan ports without a chain, so these ports have no arc
* recovery and removal at the reset ports, which carry only the one-period bound of their
  ``set_max_delay`` as a setup arc
* path exceptions with ``-through`` or ``-to``, which the model leaves out. The block has such
  exceptions only between its own registers, so no port arc depends on them.

The constraints source the port budget procedures of the sign-off environment
(``/opt/signoff/sdc.tcl``), which the reader of ``chirk_aes_func.sdc`` and ``chirk_aes_shift.sdc``
must provide.

``make views`` fails when a view is missing or empty, when the abstract's size is not the die's
or it lacks a port, an obstruction or a supply pin, when a model or SPEF lacks a port, or when a
model has no setup and hold check on a ``din_*`` input or no clock-to-output arc on a ``din_*`` or
``dout_*`` output. ``make views-selftest`` shows that the check fails on an abstract without
``din_valid``, on a slow model without ``din_valid``'s checks and on an empty SPEF.
``VIEWS_LAYOUT_DIR``, ``VIEWS_LIB_DIR`` and ``VIEWS_DIR`` take the views from another layout and
restricted library, and put them in another folder.
