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
names = ["hdr_data[486]", "hdr_data[485]", "hdr_data[484]", "hdr_data[482]", "hdr_data[481]", "hdr_data[480]", "hdr_data[479]", "hdr_data[478]", "hdr_data[477]", "hdr_data[476]", "hdr_data[475]", "hdr_data[474]", "hdr_data[473]", "hdr_data[472]", "hdr_data[471]", "hdr_data[470]", "hdr_data[469]", "hdr_data[468]", "hdr_data[467]", "hdr_data[466]", "hdr_data[465]", "hdr_data[464]", "hdr_data[450]", "hdr_data[449]", "hdr_data[448]", "hdr_data[447]", "hdr_data[446]", "hdr_data[445]", "hdr_data[444]", "hdr_data[443]", "hdr_data[442]", "hdr_data[441]", "hdr_data[440]", "hdr_data[439]", "hdr_data[438]", "hdr_data[437]", "hdr_data[436]", "hdr_data[435]", "hdr_data[434]", "hdr_data[433]", "hdr_data[432]", "hdr_data[431]", "hdr_data[430]", "hdr_data[429]", "hdr_data[428]", "hdr_data[427]", "hdr_data[426]", "hdr_data[425]", "hdr_data[424]", "hdr_data[423]", "hdr_data[422]", "hdr_data[421]", "hdr_data[420]", "hdr_data[419]", "hdr_data[418]", "hdr_data[417]", "hdr_data[416]", "hdr_data[415]", "hdr_data[414]", "hdr_data[413]", "hdr_data[412]", "hdr_data[411]", "hdr_data[410]", "hdr_data[409]", "hdr_data[408]", "hdr_data[407]", "hdr_data[406]", "hdr_data[405]", "hdr_data[404]", "hdr_data[403]", "hdr_data[402]", "hdr_data[401]", "hdr_data[400]"]
reason = "window bytes 8 to 13, the fragment ID and the flag bits that decide nothing carry no field that the block uses, and no client MAC can start there, since the payload starts at byte 8 or later and the MAC at payload byte 6 or 10"
