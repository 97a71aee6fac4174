# release 1.1, the alarm cause register as a functional ECO on release 1.0's routed database
include = ["signoff/chirk_aes.limits.toml", "signoff/modes.toml", "signoff/common.toml"]
name = "chirk_aes_eco"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/chirk_aes.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

[frozen]
start = "build/layout/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 1.0's routed database: only new cells are placed, in free sites, and every 1.0 cell keeps its place"

# Every 1.0 cell keeps its place, size and connections to the logic that it had: the patch puts
# one gate in front of each changed register instead of replacing its cone.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The patch's cells (65 with the alarm's copies, their vote and a clock leaf buffer of their own;
# 15 hold buffers when they sat on an early leaf) and 470 spares with their tie cells made 550 in
# the trial run of run 18 and 548 in run 22.
[[goal]]
figure = "cells_added"
max = 560

# The patch touches 163 to 165 nets. The router also reroutes neighbours of the changed nets and
# clock trunks, which took the trial run to 346 nets (335 in run 22).
[[goal]]
figure = "nets_rerouted"
max = 400
