source flow/clt_top.tcl

# The trial synthesizes the patched copy of the RTL that make builds, for the
# equivalence proof of its final netlist.
set rtl_files {
  build/clt_top_metal2/src/rtl/clt_pkg.sv build/clt_top_metal2/src/rtl/common/*.sv
  build/clt_top_metal2/src/rtl/top/*.sv build/clt_top_metal2/src/rtl/front/*.sv
  build/clt_top_metal2/src/rtl/way/*.sv
}

# METAL FIX
# Revision 0x21 becomes 0x22, so bit 0 goes back to its tie-low cell and bit
# 1 moves to its tie-high cell. Names keep the backslash before each bracket.
set revision_moves {
  {u_apb_regs.g_revision\[0\].u_bit} 0
  {u_apb_regs.g_revision\[1\].u_bit} 1
}

# mon_alarm becomes alarm_level OR alarm_sticky: a spare NOR2 of the two
# nets and a spare inverter on the port's net, both of one top group.
set alarm_port mon_alarm
set sticky_register {u_apb_regs.alarm_sticky*}
set spare_nor nor0
set spare_inverter inv0
