read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/Metal1 false} $::env(IMAGE)
