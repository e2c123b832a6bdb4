source flow/kit.tcl
source flow/clt_top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails and straps would hide the cells, so supply nets are left out.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
