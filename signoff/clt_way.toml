include = ["signoff/clt_way.limits.toml", "signoff/clt_way_layout.toml"]
design = "designs/clt_way.json"

[[mode]]
name = "func"
sdc = ["constraints/clt_way/func.sdc"]
vars = { CLK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/clt_way/shift.sdc"]
