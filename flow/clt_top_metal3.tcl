source flow/clt_top.tcl

# The trial synthesizes the patched copy of the RTL that make builds, for the
# equivalence proof of its final netlist.
set rtl_files {
  build/clt_top_metal3/src/rtl/clt_pkg.sv build/clt_top_metal3/src/rtl/common/*.sv
  build/clt_top_metal3/src/rtl/top/*.sv build/clt_top_metal3/src/rtl/front/*.sv
  build/clt_top_metal3/src/rtl/way/*.sv
}

# METAL FIX
# Revision 0x22 becomes 0x23, so bit 0 moves to its tie-high cell and bit 1
# stays. Names keep the backslash before each bracket.
set revision_moves {
  {u_apb_regs.g_revision\[0\].u_bit} 1
}

# mon_alarm comes from a spare flop of a pclk group through the port's own
# output buffer, and the flop's clock gate is enabled for good. D is the NAND2
# of the held alarm and the APB domain's reset, so that QN reads the held
# alarm one pclk later and 0 after reset.
set alarm_port mon_alarm
set held_driver spare_9_inv0
set apb_reset_register {u_apb_reset.u_sync.sync_out*}
set spare_flops {flop0 flop1}
set spare_nands {nand0 nand1}
set spare_clock_gate clock_gate
