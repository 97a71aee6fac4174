# floorplan
# Release 1.0's outline, so that the block keeps the footprint of releases 1.0 to 1.2.
set die_width 2748.96
set die_height 1833.30

# placement
# the alarm's three copies and their vote, beside the south pin
set pin_placed_ports {alarm}

# clock tree, routing and finish
# Each grade's flow runs beside 1.0's in CI, so the three stay near the machine's cores.
set back_end_threads 4
