# HI is the main mode. Each mode reads the same constraints, which take
# their branch from SIGNOFF_MODE.
[[mode]]
name = "HI"
sdc = ["constraints/d2d_bist.sdc"]

[[mode]]
name = "LO"
sdc = ["constraints/d2d_bist.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/d2d_bist.sdc"]
