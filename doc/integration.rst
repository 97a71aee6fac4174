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

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to drive 15 fF. All
outputs come straight from flip-flops, so ``din_ready`` and ``key_ready`` carry no combinational path
from any input.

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

The GDS, LEF abstract, Liberty timing views, netlist, SPEF and SDC are built by the Makefile from the
repository. The routed views are not built yet.
