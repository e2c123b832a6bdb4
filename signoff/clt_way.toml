include = "signoff/clt_way.limits.toml"
design = "designs/clt_way.json"

[files]
synth = "build/clt_way/1_synth.v"
def = "build/clt_way/6_final.def"
gds = "build/clt_way/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/cells/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/clt_way/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clt_way/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL drives every scan output low"
