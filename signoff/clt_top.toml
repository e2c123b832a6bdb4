include = "signoff/clt_top.limits.toml"
design = "designs/clt_top.json"
patience = 3

[files]
synth = "build/clt_top/1_synth.v"
def = "build/clt_top/6_final.def"
gds = "build/clt_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/cells/fakeram_256x128.sv"]

[[macro]]
name = "procmon"
lef = "views/procmon/procmon.lef"
lib = { slow = "views/procmon/procmon_ss.lib", typical = "views/procmon/procmon_tt.lib", fast = "views/procmon/procmon_ff.lib" }
model = ["views/procmon/procmon_model.sv"]

[[macro]]
name = "clt_way"
lef = "build/clt_way/clt_way.lef"
gds = "build/clt_way/6_final.gds"
lib = { slow = "build/clt_way/clt_way_SS.lib", typical = "build/clt_way/clt_way_TT.lib", fast = "build/clt_way/clt_way_FF.lib" }

[[macro]]
name = "clt_front"
lef = "build/clt_front/clt_front.lef"
gds = "build/clt_front/6_final.gds"
lib = { slow = "build/clt_front/clt_front_SS.lib", typical = "build/clt_front/clt_front_TT.lib", fast = "build/clt_front/clt_front_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/clt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clt_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL drives the top's own scan outputs low"

# The links keep the specification's budgets in shift mode.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Alarm output, on pclk beside the APB ports.
[[timing.port]]
name = "mon_alarm"
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports: 40% of their clock's period outside.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
