# release 1.2, the alarm clear gated by ALARM_CAUSE, as a metal-only ECO on release 1.1's final database
include = ["signoff/chirk_aes.limits.toml", "signoff/modes.toml", "signoff/common.toml"]
name = "chirk_aes_metal"
design = "build/metal/src/design.json"
patience = 4

[files]
synth = "build/metal/synth/chirk_aes.v"
def = "build/metal/layout/6_final.def"
gds = "build/metal/layout/6_final.gds"

[frozen]
start = "build/eco/layout/6_final.def"
keep = ["pins", "pin_order", "outline", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on release 1.1's final database: the patch re-wires spare gates that 1.1 placed, no cell is added, removed, moved or resized, and the route is held to Metal4, so Via4 and every layer above it stay as in 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch touches 30 nets. Held to Metal4 with every other net fixed, the branches meet nets on
# Metal1 to Metal4 alone across their ways and over the taken spares, which may make way, and two
# more are freed after the first pass: the sign-off counted 161 nets rerouted in the route of run 23.
[[goal]]
figure = "nets_rerouted"
max = 180

# slack within 20 ps (setup) and 10 ps (hold) of release 1.1's, +0.2326 and +0.0859 ns in run 22
[[goal]]
figure = "setup_slack_ns"
min = 0.2126

[[goal]]
figure = "hold_slack_ns"
min = 0.0759
