source flow/clt_top.tcl

# The fix synthesizes the patched copy of the RTL that make builds, for the
# equivalence proof of its final netlist.
set rtl_files {
  build/clt_top_eco2/src/rtl/clt_pkg.sv build/clt_top_eco2/src/rtl/common/*.sv
  build/clt_top_eco2/src/rtl/top/*.sv build/clt_top_eco2/src/rtl/front/*.sv
  build/clt_top_eco2/src/rtl/way/*.sv
}

# METAL FIX
# Revision 0x20 becomes 0x21: bit 0 moves from its tie-low cell to its
# tie-high cell. Names keep the backslash before each bracket.
set revision_bit {u_apb_regs.g_revision\[0\].u_bit}
set revision_value 1

# The port gets a spare NAND2 and inverter between its ready register and its
# output buffer. The second input is the APB logic's synchronized reset, found
# from the QN of the synchronizer's last flop through the AND2 with the
# inverted test_mode. upd_ready is left as it is: the core reset tree reaches
# the west edge about 820 ps after the clock, and its port must be valid at
# 426 ps, so no branch within reach of a spare group can feed its gate.
set ready_ports {
  apb_pready {u_apb_reset.u_sync.sync_out$_DFF_P_} AND2*
}
set spare_nands {nand0 nand1}
set spare_inverters {inv0 inv1}
