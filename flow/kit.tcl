# ASAP7 PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# VT FLAVOURS
# RVT and LVT only. SLVT may be added later as "SL", within the
# specification's 32% of cells.
set vt_flavours {R L}
array set vt_name {R RVT L LVT SL SLVT}

# LIBERTY BY CORNER
proc corner_libraries {corner} {
  global liberty_dir vt_flavours vt_name
  set files {}
  foreach vt $vt_flavours {
    set name $vt_name($vt)
    lappend files \
      $liberty_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $liberty_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $liberty_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# The SRAM has a single typical view, used at every corner. It must be read
# after the cells, since the first library sets the units (ps and fF).
set macro_libraries [list $liberty_dir/fakeram_256x128.lib]
set sram_master fakeram_256x128

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeram_256x128.lef]

# EXTRACTION
# One model serves every corner. Cut resistances are the kit's, in ohms.
set extraction_rules $platform_dir/rcx_patterns.rules
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# CELLS KEPT OUT
# DFFHQx4 and DFFLQx4 have no scan twin, the set-reset flop and the latches
# none at all. Scan flops and clock gates only come in by the scan swap and the
# RTL's own wrapper. The fractional sizes are left out to keep pin density down.
set dont_use_cells {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# SITES AND CELLS
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_master BUFx2_ASAP7_75t_R
set port_buffer_master BUFx3_ASAP7_75t_R

# Flop and twin: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN, same Vt.
set scan_twin_pattern {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_twin_format {SDF%sx%s_ASAP7_75t_%s}

# Register of the synchronizer wrapper that must not end a scan chain.
set synchronizer_first_stage {*first_stage*}

# Gate at the end of each chain and after each spare flop, with scan_en on
# its B input.
set scan_out_gate AND2x2_ASAP7_75t_R

# SRAM SUPPLY STRAPS
# M5 pairs over the SRAM, kept inside the ends of its M4 supply bars.
set sram_strap_pitch 4.8
set sram_strap_offset 1.2

# PIN LAYERS
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5}
