source flow/clt_top.tcl

# Release 1.1 synthesizes the RTL of release 1.0 with the ECO's patch applied,
# from the copy that make builds.
set rtl_files {
  build/clt_top_eco1/src/rtl/clt_pkg.sv build/clt_top_eco1/src/rtl/common/*.sv
  build/clt_top_eco1/src/rtl/top/*.sv build/clt_top_eco1/src/rtl/front/*.sv
  build/clt_top_eco1/src/rtl/way/*.sv
}
