# floorplan
# The outline is release 2.0's, which was sized from its own netlist at 62%, in the middle of the
# band, so that the grade keeps its footprint. It is held to the 7 mm2 ceiling.
set utilization 62.0
set die_area_max 7000000
set die_width 2765.28
set die_height 1844.64

# macros
# The bank registers and the clock delay cells of the late group crowd the channels between the
# rows of each band. With 1.0's channel of 120 um the global route ran one track short at the mouth
# of the south band's east gap. With 130 um the netlist of release 2.1 left 1 to 14 gcell edges over
# there and at the pin edge of bank 5, and with 140 um the route after repair detoured a read mux
# net around a macro row (-0.85 ns).
set channel 150.0

# placement
# within 5% of the period before the tree is built
set place_slack_target -0.29
# the alarm's three copies and their vote, beside the south pin
set pin_placed_ports {alarm}

# clock tree, routing and finish
# Each grade's flow runs beside 1.0's in CI, so the three stay near the machine's cores.
set back_end_threads 6

# clock tree
# The SRAM read into the bank registers and the pool's reseed register misses at 5.88 ns with the
# macros one stage early, so those registers are clocked later behind a delay cell and a buffer on
# each of their leaves (doc/specification.rst derives the offset).
set late_registers {u_keystore.u_bank*.bank_word* u_entropy.u_pool.reseed_data*}
set late_clock_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set late_clock_offset 0.45
