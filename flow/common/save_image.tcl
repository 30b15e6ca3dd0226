read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 560}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/Metal1 false} $::env(IMAGE)
