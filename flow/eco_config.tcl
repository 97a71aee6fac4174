# release 1.1, the functional ECO on release 1.0's routed database
set eco_start [setting ECO_START $root/build/layout/6_final.odb]
set eco_plan [setting ECO_PLAN $layout_dir/patch_plan.tcl]
set eco_clock_fanout 8

# Spares: one cluster of each tile of a grid over the core that holds standard cells, and a
# second one where the tile holds more than 1.5 times the mean, which puts them in the lanes and
# the spine. Their inputs are tied low by a tie cell of their own cluster.
set spare_masters {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_xor2_1 sg13g2_xnor2_1
  sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_2}

# No spare flip-flops: a tied scan flip-flop is in no chain, has no RTL register and takes its
# scan data from a tie, which the scan shift, cone and scan share checks reject (run 21).
# ECO_SPARE_FLOPS names masters of which every cluster gets one, for such trials.
set spare_flops [setting ECO_SPARE_FLOPS {}]
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_grid {7 5}
set spare_tile_minimum 300
set spare_dense 1.5
set spare_step 4.8
