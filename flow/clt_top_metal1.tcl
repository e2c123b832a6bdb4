source flow/clt_top.tcl

# The trial synthesizes the patched copy of the RTL that make builds, for the
# equivalence proof of its final netlist.
set rtl_files {
  build/clt_top_metal1/src/rtl/clt_pkg.sv build/clt_top_metal1/src/rtl/common/*.sv
  build/clt_top_metal1/src/rtl/top/*.sv build/clt_top_metal1/src/rtl/front/*.sv
  build/clt_top_metal1/src/rtl/way/*.sv
}

# METAL FIX
# Revision 0x20 becomes 0x21: bit 0 moves from its tie-low cell to its
# tie-high cell. Names keep the backslash before each bracket.
set revision_bit {u_apb_regs.g_revision\[0\].u_bit}
set revision_value 1
