include = ["signoff/clt_front.limits.toml", "signoff/clt_front_layout.toml"]
design = "designs/clt_front.json"

[[mode]]
name = "func"
sdc = ["constraints/clt_front/func.sdc"]
vars = { CLK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/clt_front/shift.sdc"]
