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

[[timing.analog_port]]
name = ["u_procmon/alarm"]
reason = "the monitor's over-temperature alarm is asynchronous and goes straight into a two-flop synchronizer"
