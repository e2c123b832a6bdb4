source flow/kit.tcl
source flow/clt_top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh would hide everything under it, so M8 and M9 are left out.
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Layers/V7" visible false
save_image -width 1200 $::env(PICTURE_PNG)
