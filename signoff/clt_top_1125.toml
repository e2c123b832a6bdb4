include = ["signoff/clt_top_1125.limits.toml", "signoff/clt_top_power.toml", "signoff/clt_top_layout.toml"]
design = "designs/clt_top_1125.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/clt_top/func.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/clt_top/shift.sdc"]
