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

# Each port gets a spare NAND2 and inverter between its ready register and
# its output buffer. The NAND2's second input is the synchronized reset of the
# logic behind the port, found from the QN of the register that makes it; the
# APB reset passes an AND2 with the inverted test_mode first. The group is the
# one nearest the output buffer, or nearest the ready register where the
# buffer's corner has no routing room.
#
# upd_ready takes front_rst_n, which is registered from the same synchronizer
# output at the same edge as the core logic reset. The core logic reset's own
# tree reaches the west edge about 820 ps after the clock, where the port must
# be valid by 747 ps, and its nearest branch left the port at -204.4 ps at SS.
# The group nearest the port's buffer (spare_33) lies west of the front, and
# routing the front's reset branch to it moved 65 other nets, clock nets among
# them, so the port takes the group nearest its ready register.
set ready_ports {
  apb_pready {
    ready_register {u_apb_regs.apb_pready$_SDFF_PP0_}
    reset_register {u_apb_reset.u_sync.sync_out$_DFF_P_}
    reset_gate AND2*
    near buffer
  }
  upd_ready {
    ready_register {u_cmd_fifo.upd_ready$_DFF_P_}
    reset_register {u_core_reset.front_rst_n$_SDFF_PP1_}
    reset_gate {}
    near register
  }
}
set spare_nands {nand0 nand1}
set spare_inverters {inv0 inv1}

# The sign-off configuration whose frozen table must list every cell that the
# stage rewires
set fix_configuration signoff/clt_top_eco2.toml
