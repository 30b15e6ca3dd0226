# LAYOUT PICTURE
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Without an explicit area the picture of this tall die is not written.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} $::env(IMAGE_PNG)
