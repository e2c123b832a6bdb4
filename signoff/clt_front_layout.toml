[files]
synth = "build/clt_front/1_synth.v"
def = "build/clt_front/6_final.def"
gds = "build/clt_front/6_final.gds"

# The top's testbench, in which the front is tested, holds the ways' SRAMs.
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

# Header ports: the top's 375 ps and the wire from the west edge.
[[timing.port]]
name = "hdr_*"
input_ns = [0, 0.41]
output_ns = [0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports face the top's scan ports, 40% outside the top, across its route.
[[timing.port]]
name = "scan_*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The request bus reaches the ways' pin registers past the monitor.
[[timing.port]]
name = "req_*"
input_pct = [0, 70]
output_pct = [0, 75]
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
names = ["hdr_data"]
reason = "window bytes 8 to 13, the fragment ID and the flag bits that decide nothing carry no field that the block uses, and no client MAC can start there, since the payload starts at byte 8 or later and the MAC at payload byte 6 or 10"
