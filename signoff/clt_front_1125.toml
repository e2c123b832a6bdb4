include = ["signoff/clt_front_1125.limits.toml", "signoff/clt_front_layout.toml"]
design = "designs/clt_front_1125.json"

[[mode]]
name = "func"
sdc = ["constraints/clt_front/func.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/clt_front/shift.sdc"]
