source flow/setup.tcl
read_stage 2_1_floorplan

# Rows are cut around the macros, with room kept free on their pin edges.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_pin_halo \
  -halo_width_y 0

write_stage 2_2_taps
