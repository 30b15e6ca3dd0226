# Draws the metal fill of FILL_CONFIG on FILL_LAYERS and returns the shapes kept a layer, with the count removed.
# The rules take the kit's fill sizes and spacings, with the level's own spacing to other metal. Layers left
# out of FILL_LAYERS belong to the level above.
# Fill keeps 1.5 um inside the die edge, so that the chip's own shapes along the outline stay clear of it.
# Fill on the SRAMs' own metals stays off their footprint, since their LEF obstructions leave gaps.
proc metal_fill {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  density_fill -rules $::env(FILL_CONFIG)
  set margin [ord::microns_to_dbu 1.5]
  set inner [odb::Rect]
  $inner init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macro_boxes [[$inst getBBox] getBox]
    }
  }
  set macro_layers {Metal1 Metal2 Metal3 Metal4}
  set counts [dict create]
  set removed 0
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    set drop [expr {$layer ni $::env(FILL_LAYERS) || ![$inner contains $box]}]
    if {!$drop && $layer in $macro_layers} {
      foreach macro $macro_boxes {
        if {[$macro overlaps $box]} {
          set drop 1
          break
        }
      }
    }
    if {$drop} {
      odb::dbFill_destroy $fill
      incr removed
    } else {
      dict incr counts $layer
    }
  }
  dict set counts removed $removed
  return $counts
}
