Run 6: first whole sign-off
===========================

``make signoff`` from a clean clone of commit 3b78251 rebuilt everything to GDS in about 7 minutes
and ran the sign-off command in 17 minutes on 12 cores. Every check ran. All passed but setup at
the slow corner and the record, which needs ``runs/signoff.csv`` (written by run 8).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1000 s
   PASS  lvs          11 of 11 items passed, 966 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  gatesim      22 of 22 items passed, 553 s
   PASS  rtl          7 of 7 items passed, 645 s
   FAIL  slack        38 of 39 items passed, 230 s
         fail setup/func/slow_1p08V_125C: -0.0652 ns (at least 0), u_seq.u_control_a.mix_slot$_DFF_PP0_/Q
         to u_lane[3].u_lane.xr_a[62]$_DFFE_PP_/D; 3 of 30376 endpoints miss, by 0.08576 ns in all
   figures: synth_cells=79862 die_area_um2=5.1662e+06 power_mw=158.44 setup_slack_ns=-0.0652
   hold_slack_ns=0.12546 latency_spread_cycles=0 die_aspect_ratio=1.4998
   SIGNOFF FAIL chirk_aes (not signed off): 27 passed; failed: slack, record

The failing path is the lanes' load of X and XR from the state's next value at phase R-1: the
slot select of copy A fans out to the state's 256 set A bytes, through ShiftRows, MixColumns and the
round key, and then crosses the spine to lane 3. Two stages dominate it. An XOR cell drives 100 fF
with a slew of 1.31 ns (1.31 ns of delay), and another 215 fF with 0.68 ns. The kit has XOR and XNOR
cells in one drive only, so these get faster only by buffering. The flow's own timer, at nominal RC,
read +0.048 ns on this layout, and sign-off, at maximum RC, read -0.065 ns.

The project's checks on the final layout passed (``make final-checks``): the final netlist is
proved equal to the RTL with scan held off, the cell audit passes on the netlist, DEF and GDS, both
control copies are present, the floorplan targets hold, utilization is 59.9%, and the clock report
gives core_clk latency 1.61 to 2.00 ns at the slow corner with no clock pin over 0.18 ns of slew.
