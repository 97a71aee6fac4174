# release 2.0, release 1.2's function at 170 MHz, a new implementation from synthesis on
include = ["signoff/chirk_aes_170.limits.toml", "signoff/common.toml"]
name = "chirk_aes_170"
design = "build/grade/src/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func_170.sdc"]

# the shift mode is 1.2's, since the tester shifts every chain at 25 MHz in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/grade/synth/chirk_aes.v"
def = "build/grade/layout/6_final.def"
gds = "build/grade/layout/6_final.gds"
