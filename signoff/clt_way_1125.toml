include = ["signoff/clt_way_1125.limits.toml", "signoff/clt_way_layout.toml"]
design = "designs/clt_way_1125.json"

[[mode]]
name = "func"
sdc = ["constraints/clt_way/func.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/clt_way/shift.sdc"]
