Run 12: the 5.05 mm2 outline, judged at global route
====================================================

The specification's outline of 62% utilization came into the limits as a die of at most
5.05 mm2, against 5.22 mm2 in run 11. At 1.5:1 the core is then 2,729 um wide, which leaves gap
columns of 188 um, and the spine 45 um shorter. The same change of outline also took the timing
fixes of the open list: a transition limit for the repairs, the sign-off's parasitics in the flow's
timing, and the round-mux select copies placed by their loads. Each attempt below ran the flow from
the floorplan to the final database (``make finish``) and was judged at global route, on the
congestion report and the density of the channels. Attempts a to g used a netlist synthesized from
the RTL while the fault fixes of commit 00b29de were being written, and attempts h to m the netlist
of that commit; both have 14,827 flip-flops.

Slew and parasitics
-------------------

On the run 11 layout, timed at the slow corner with the sign-off's capacitance (1.12 times the
extracted), 4,886 pins had a transition over 0.8 ns, 1,349 over 1.0 ns and 278 over 1.2 ns. The
worst path of runs 9 to 11 ended in such a pin (``sg13g2_a22oi_1`` on 84 fF, 1.1 ns). The
repairs never saw them, because neither SDC set a transition limit and the Liberty's is 2.5 ns. The
output pins over 0.8 ns were mostly of cells that the restricted list leaves in one drive
(``sg13g2_a22oi_1`` 371, ``sg13g2_xnor2_1`` 151, ``sg13g2_xor2_1`` 30, ``sg13g2_o21ai_1`` 20),
flip-flops (323) and ``sg13g2_buf_2`` (244), so only buffering could help. Both SDCs now set
``set_max_transition 0.75``, which the repairs meet with their 10% margin and the sign-off checks.

The flow timed the slow corner on nominal wires (+0.025 ns on run 11) where the sign-off takes the
kit's one rule set with its capacitance scaled by 1.12 (+0.009 ns). The flow now scales its
estimates and its extracted SPEF by 1.12 at the slow corner and 0.88 at the fast one, as the
sign-off does. On run 11 that read -0.134 ns in the flow's timer, 0.143 ns below the sign-off,
on the same path; the two extractions differ by 2.5% in total capacitance (1,302 against
1,270 pF). On attempt g the flow read +0.002 ns and the sign-off's slack check +0.186 ns, both on
the same input paths into ``u_din.beat_data``, while hold agreed within 2 ps (0.124 and 0.126 ns).
The flow reads its constraints before the extracted wires, so the port budgets' reference register
is chosen on estimates there, and its input paths come out pessimistic. Register-to-register, the
sign-off's worst was +0.213 ns (SRAM read into ``bank_word`` of bank 4).

Congestion
----------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - gcell edges over capacity (best set)
     - result
   * - a
     - gap columns 188 um, channels 96 um, slew limit, sign-off parasitics
     - 33
     - all horizontal, in the south channel beside the gap columns; cells at the channel ends at 58
       to 72% density, 40% in the middle
   * - b
     - channels 110 um
     - 5
     -
   * - c
     - gap columns open for cells beside the channels
     - 10
     - worse, the cells that moved in added local wiring; reverted
   * - d
     - channels 120 um
     - 1
     -
   * - e
     - chains stitched by share class
     - 3
     - all on x = 1,000.8 to 1,008 um, the via stacks of the TopMetal1 strap at 1,006.48 um, 24 um
       inside the middle bank's end
   * - f
     - channels 130 um
     - 4
     - moved to the stacks of the strap at 1,686.88 um; taller channels only move the hot spot
   * - g
     - channels 120 um, last 30 um of each channel end kept free of cells
     - 0, with the first set
     - router DRC 0; flow setup +0.002 ns, hold +0.124 ns; 63.59% utilization
   * - h
     - RTL of commit 00b29de, setup repair margin 0.05 ns
     - 2
     - die 5.054 mm2 at growth 1.14, over the limit
   * - i
     - no Metal5 straps over the logic
     - 0, with the first set
     - router DRC 0; flow setup +0.119 ns, hold +0.121 ns; 64.06%

Each gcell edge over capacity in attempts e, f and h lay on a column of Metal1-to-TopMetal1 via
stacks, where the stacks cut the horizontal capacity from 26 to 28 tracks to 20 to 22, in a
channel end where the bank buses turn toward the gap column. Keeping the channel ends free of
cells removes the local wiring there (g), and removing the core's Metal5 straps, which joined only
TopMetal1 and carried nothing that the rails did not already bring to it, gives the channels 15%
more Metal5 tracks (i). With both, the first set of layer adjustments (0.3 on Metal2 and Metal3,
0.1 on Metal4) passes, where run 11 needed the third.

Area
----

The slew limit and the scaled parasitics cost area. Against run 11 the routed cells of attempt i
grew by 116,000 um2, mostly buffers and inverters of the repairs, and the die at 62% would have
been 5.18 mm2. Three changes, each judged on the full flow, brought the area back.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - routed cell area (um2)
     - utilization
     - flow setup / hold (ns)
   * - i
     - as above
     - 2,099,613
     - 64.06%
     - +0.119 / +0.121
   * - j
     - setup repair margin 0 (the flow reads pessimistic against the sign-off)
     - 2,075,811
     - 63.58%
     - +0.165 / +0.128
   * - j'
     - transition limit 1.0 ns instead of 0.75 ns, not kept
     - 2,060,620
     - 63.28%
     - +0.143 / +0.120
   * - k
     - routed hold repair to 0.03 ns, since the extracted fast corner now times hold as the
       sign-off does (137 hold buffers there instead of 1,840)
     - 2,056,980
     - 63.20%
     - +0.166 / +0.069
   * - l
     - tie cells placed at their pins with no separation, so that the repair merges those whose
       loads a neighbour serves (10,446 to 3,656)
     - 2,016,858
     - 62.39%
     - +0.265 / +0.039
   * - m
     - core sized at 62.6% with the growth of 1.155 measured in l
     - 2,004,703
     - 62.32%
     - +0.106 / +0.069

The 1.0 ns limit saved 15,000 um2 but leaves slews that the 0.75 ns limit was set to remove, so it
was not kept. Attempt m is commit ec3398b: die 2,748.96 x 1,833.30 um (5.04 mm2, aspect 1.499),
global route with the first set and no edge over capacity, router DRC 0.

Its whole sign-off, from a clean clone of ec3398b, passed 27 checks, DRC, LVS and IR drop (0.19%
of 3%) on the new grid among them, and failed three:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 264 s
         fail port_buffers: 4 ports meet logic with no buffer or pad between: din_tag[0], din_tag[1], din_tag[2], din_tag[3]
   FAIL  goals        6 of 7 items passed, 0 s
         fail pending/die_area_um2: nothing fails under the pending row chirk_aes:goals:die_area_um2: remove the row
   FAIL  record       14 of 19 items passed, 0 s

The setup repair had removed the port buffers of four ``din_tag`` inputs to gain time. The flow
now keeps every port buffer. Held at ``sg13g2_buf_2``, the ``test_mode`` buffer then left 18 clock
gate SCE pins at 0.93 ns, which the flow's timer does not see under case analysis, so the
electrical repair after global routing and on the extracted wires now runs with the scan ports
free in the functional mode. With both changes (commit 12463dd) the sign-off's electrical and slack
checks passed, and the whole sign-off is run 13. The goal row was removed, and the record is
rewritten by run 13.

Not checked in this run: the final checks, fault campaigns and views of ec3398b, since the make
target stops at the failed sign-off.
