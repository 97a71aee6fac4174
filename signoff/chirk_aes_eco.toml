# release 1.1, the alarm cause register as a functional ECO on release 1.0's routed database
include = ["signoff/chirk_aes.limits.toml", "signoff/common.toml"]
name = "chirk_aes_eco"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/chirk_aes.v"
def = "build/eco/layout/7_final.def"
gds = "build/eco/layout/7_final.gds"
