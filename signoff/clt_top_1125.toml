include = ["signoff/clt_top_1125.limits.toml", "signoff/clt_top_power.toml", "signoff/clt_top_layout.toml"]
design = "designs/clt_top_1125.json"
patience = 3

# Each partition counts with the power of its own sign-off run at the same clock.

[[macro]]
name = "clt_way"
lef = "build/clt_way/clt_way.lef"
gds = "build/clt_way/6_final.gds"
lib = { slow = "build/clt_way/clt_way_SS.lib", typical = "build/clt_way/clt_way_TT.lib", fast = "build/clt_way/clt_way_FF.lib" }
report = "build/signoff/clt_way_1125/report.json"

[[macro]]
name = "clt_front"
lef = "build/clt_front/clt_front.lef"
gds = "build/clt_front/6_final.gds"
lib = { slow = "build/clt_front/clt_front_SS.lib", typical = "build/clt_front/clt_front_TT.lib", fast = "build/clt_front/clt_front_FF.lib" }
report = "build/signoff/clt_front_1125/report.json"

[[mode]]
name = "func"
sdc = ["constraints/clt_top/func.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/clt_top/shift.sdc"]
