Run 1: trial synthesis
======================

The first synthesis of the whole design at LANES = 8, with the restricted cell list, the
technology LEF for wire estimates, every register kept and the functional constraints. It took
8 s on four threads. The netlist was proved equal to the RTL by the equivalence check.

.. list-table:: Cells by unit (``build/synth/counts.txt``)
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - lanes
     - 53,909
     - 8,288
     - 961,053
   * - state
     - 6,649
     - 2,048
     - 155,701
   * - sequencer
     - 736
     - 241
     - 17,999
   * - key store
     - 4,145
     - 2,029
     - 126,171
   * - input port
     - 3,584
     - 555
     - 63,486
   * - checker and output
     - 2,997
     - 908
     - 70,612
   * - entropy
     - 1,756
     - 472
     - 36,837
   * - register port
     - 754
     - 180
     - 14,865
   * - top and shared
     - 4,922
     - 2
     - 55,761
   * - total
     - 79,452
     - 14,723
     - 1,502,485

The count is 79,452 standard cells and 12 macros, about 20% under the planned 100,000. LANES is
already at the top of its range, so no setting comes nearer, and no logic was added. The lanes are
two thirds of the design. The flip-flop count, 14,723, is close to the planned 15,000.

The synthesis estimate of the worst path is +0.086 ns, from ``din_beat`` through the input buffer's
beat decode into ``u_din.beat_data``. The lane's first stage has +0.31 ns.

Not checked here: the netlist's timing at the fast corner, and the cell audit on the final layout
(it ran on this netlist and passed).
