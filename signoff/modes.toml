# the modes at 155 MHz, which releases 1.0, 1.1 and 1.2 share

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
