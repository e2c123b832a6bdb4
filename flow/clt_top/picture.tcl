source flow/kit.tcl
source flow/clt_top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails and straps would hide the cells, and so would the filled unit
# regions, so both are left out. Cells below about a pixel are not drawn, so
# the picture is drawn at 0.1 um a pixel and scaled down afterwards.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} $::env(PICTURE_PNG)
