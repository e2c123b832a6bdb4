source flow/clt_top.tcl

# Release 1.1 synthesizes the RTL of release 1.0 with the ECO's patch applied,
# from the copy that make builds.
set rtl_files {
  build/clt_top_eco1/src/rtl/clt_pkg.sv build/clt_top_eco1/src/rtl/common/*.sv
  build/clt_top_eco1/src/rtl/top/*.sv build/clt_top_eco1/src/rtl/front/*.sv
  build/clt_top_eco1/src/rtl/way/*.sv
}

# ECO REPAIR
# Repair may change only the new cones, which hold the counters' carry chains.
# It aims them 15 ps past the setup limit, so that the release's own worst
# path (20 ps) stays the top's and sign-off's extraction has room.
set eco_setup_margin 15               ;# ps
