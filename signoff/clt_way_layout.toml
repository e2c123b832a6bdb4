[files]
synth = "build/clt_way/1_synth.v"
def = "build/clt_way/6_final.def"
gds = "build/clt_way/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/cells/fakeram_256x128.sv"]

# The monitor stands in the top's testbench as its behavioural model.
[[macro]]
name = "procmon"
lef = "views/procmon/procmon.lef"
lib = { slow = "views/procmon/procmon_ss.lib", typical = "views/procmon/procmon_tt.lib", fast = "views/procmon/procmon_ff.lib" }
model = ["views/procmon/procmon_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL drives every scan output low"

# Partition budgets: each port is a flop near its pin on both sides, so 70% of
# the period is left outside for the top-level route and the far side. Scan
# ports face the top's scan ports, 40% outside the top, across its route.
[[timing.port]]
name = "scan_*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["req_loc[3]", "req_loc[4]"]
reason = "bits 4:3 of a location matter only for stash indexes, which the top alone decodes; the way reads bits 2:0"
