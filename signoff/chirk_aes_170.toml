# release 2.1, the current function at 170 MHz, a new implementation from synthesis on
include = ["signoff/chirk_aes_170.limits.toml", "signoff/common.toml"]
name = "chirk_aes_170"
design = "build/grade_170/src/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func_170.sdc"]

# the shift mode is the one at 155 MHz, since the tester shifts every chain at 25 MHz in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/grade_170/synth/chirk_aes.v"
def = "build/grade_170/layout/6_final.def"
gds = "build/grade_170/layout/6_final.gds"
