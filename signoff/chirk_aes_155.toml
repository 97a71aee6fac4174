# release 1.3, the current function at 155 MHz, a new implementation from synthesis on
include = ["signoff/chirk_aes.limits.toml", "signoff/modes.toml", "signoff/common.toml"]
name = "chirk_aes_155"
design = "build/grade_155/src/design.json"
patience = 4

[files]
synth = "build/grade_155/synth/chirk_aes.v"
def = "build/grade_155/layout/6_final.def"
gds = "build/grade_155/layout/6_final.gds"
