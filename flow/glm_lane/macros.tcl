# MACRO QUERY
# Instances are found by master and taken in name order, so the hierarchy above them does not matter.
proc lane_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set hist_macros [lane_macros RM_IHPSG13_2P_512x32_c2_bm_bist]
set table_macros [lane_macros RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $hist_macros] != 2 || [llength $table_macros] != 3} {
  error "lane floorplan expects 2 histogram and 3 table macros, found $hist_macros $table_macros"
}

# CORE AND GRID
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc snap {value base pitch} {
  expr {$base + round(($value - $base) / $pitch) * $pitch}
}

# Macros stand half a halo inside the core edge, a strip too narrow for a row.
set edge_gap [expr {$halo / 2.0}]

# Pin edges that face each other share one channel. The histogram channel holds the fill and forwarding logic
# and the table channel the interpolation, each with the hold buffers of about 120 memory inputs.
set hist_channel 100.0
set table_channel 80.0

# HISTOGRAM PAIR
# The pair takes the north-west corner, next to the build ports. Pins are on the south edge in R0, so the upper
# macro stays R0 and the lower one is mirrored to face it.
# The pair stands 40 um off the west core edge, so that wires from the channel to the logic south of it need not
# turn round the east end of the lower macro.
set hist_corridor 40.0
lassign [macro_size [lindex $hist_macros 0]] hist_width hist_height
set hist_x [snap [expr {$core_left + $hist_corridor}] $core_left $site_width]
set hist_upper_y [snap [expr {$core_top - $edge_gap - $hist_height}] $core_bottom $row_height]
set hist_lower_y [snap [expr {$hist_upper_y - $hist_channel - $hist_height}] $core_bottom $row_height]
place_macro -macro_name [lindex $hist_macros 0] -location [list $hist_x $hist_upper_y] -orientation R0
place_macro -macro_name [lindex $hist_macros 1] -location [list $hist_x $hist_lower_y] -orientation MX

# TABLE BANKS
# The banks take the south-east corner, near the east edge where the corrected pixels leave. The lowest bank is
# mirrored to face the middle one across the channel, and the highest is mirrored too, so that its pins face the
# open area above the group, where the interpolation reads all three.
# The banks stand 40 um off the east core edge, so that the lower channel opens at both ends. Flush with the edge,
# every wire into that channel turned round the west corner of the highest bank, which filled Metal3 and Metal5 there.
set table_corridor 40.0
lassign [macro_size [lindex $table_macros 0]] table_width table_height
set table_x [snap [expr {$core_right - $table_corridor - $table_width}] $core_left $site_width]
set table_low_y [snap [expr {$core_bottom + $edge_gap}] $core_bottom $row_height]
set table_middle_y [snap [expr {$table_low_y + $table_height + $table_channel}] $core_bottom $row_height]
set table_high_y [snap [expr {$table_middle_y + $table_height + 2 * $halo}] $core_bottom $row_height]
place_macro -macro_name [lindex $table_macros 0] -location [list $table_x $table_low_y] -orientation MX
place_macro -macro_name [lindex $table_macros 1] -location [list $table_x $table_middle_y] -orientation R0
place_macro -macro_name [lindex $table_macros 2] -location [list $table_x $table_high_y] -orientation MX

# The groups must leave the halo between them, in x or in y.
set hist_right [expr {$hist_x + $hist_width}]
set hist_bottom $hist_lower_y
set table_top [expr {$table_high_y + $table_height}]
if {$table_x - $hist_right < 2 * $halo && $hist_bottom - $table_top < 2 * $halo} {
  error [format "macro groups overlap: %.2f um across, %.2f um up" [expr {$table_x - $hist_right}] [expr {$hist_bottom - $table_top}]]
}
puts [format "histogram pair at x %.2f, y %.2f and %.2f; table banks at x %.2f, y %.2f, %.2f and %.2f" \
  $hist_x $hist_upper_y $hist_lower_y $table_x $table_low_y $table_middle_y $table_high_y]

foreach name [concat $hist_macros $table_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
