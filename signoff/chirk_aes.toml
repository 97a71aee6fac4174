include = ["signoff/chirk_aes.limits.toml", "signoff/modes.toml", "signoff/common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/chirk_aes.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
