# release 1.2, the alarm clear gated by ALARM_CAUSE, as a metal-only ECO on release 1.1's final database
include = ["signoff/chirk_aes.limits.toml", "signoff/common.toml"]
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
reason = "a metal-only ECO on release 1.1's final database: the patch re-wires spare gates that 1.1 placed, and no cell is added, removed, moved or resized"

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
