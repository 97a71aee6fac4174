Run 2: first placement on the designed floorplan
================================================

The outline was derived from run 1 by ``flow/floorplan.tcl``: 14,723 flip-flops counted at the scan
twin's LEF area give 1.717 mm2 of cells, 20% more for the clock tree and repair gives 2.060 mm2, the
macros add 1.074 mm2, and 62% utilization gives a core of 2,760.96 x 1,833.30 um in a die of
2,781.12 x 1,855.98 um (5.16 mm2, aspect 1.498). The flip-flops were swapped to scan flip-flops
after the floorplan and stitched into 29 chains after global placement (27 on core_clk of 532 or
533 flip-flops, one on cfg_clk of 66, one on trng_clk of 282).

.. image:: place.png
   :width: 400

Placement at the slow corner met the placement target of -0.32 ns with margin.

.. code-block:: text

   worst setup slack 0.066 ns
   total negative slack 0.000 ns
   u_keystore.u_bank[1].bank_word[35]/D (sg13g2_sdfrbpq_2)    5.88    5.82    0.07 (MET)
   u_keystore.u_bank[0].bank_word[44]/D (sg13g2_sdfrbpq_2)    5.87    5.79    0.08 (MET)

The worst paths end at the bank registers beside the SRAMs, whose clock-to-output at the slow corner
is over 5 ns. The global route estimate uses 19.9% of the tracks with no overflow. The tightest
gcell (1483, 259 um) is at 136% of what detailed routing can fill, and 0.5% of the die is over
100%. The project's utilization measure on the core is 57.80%, and the floorplan check passes on
macros, gap columns, keep-outs, pin sides, layers and scan chains.

Open after this run: the clock tree, routing, hold at either corner, IR drop, and the port timing of
``din_ready`` and ``key_ready`` with propagated clocks. The reset net is a string of about 26 buffers
(5.6 ns to the farthest flop), which the clock tree stage must rebuild as a tree.
