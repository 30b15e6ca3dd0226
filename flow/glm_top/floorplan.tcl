# LANE STACK LIMITS
set spine_least 125.0
set strip_least 40.0
set channel_most 40.0
set band_least 470.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# LANES BY NAME
set lanes {}
foreach index {0 1 2 3} {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL"} {
    utl::error FLW 101 "lane instance u_lane$index not found"
  }
  lappend lanes $lane
}
set master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$master getWidth]) / $dbu}]
set lane_height [expr {double([$master getHeight]) / $dbu}]

proc snap_down {value base pitch} {
  expr {$base + floor(($value - $base) / $pitch + 1e-6) * $pitch}
}
proc snap_up {value base pitch} {
  expr {$base + ceil(($value - $base) / $pitch - 1e-6) * $pitch}
}

# HORIZONTAL POSITION
# Lanes end at the core's east edge, and the east strip beyond it holds only
# wires and the east trunks. What is left on the west is the spine.
set lane_x [snap_down [expr {$core_right - $lane_width}] $core_left $site_width]
set spine [expr {$lane_x - $die_left}]
set strip [expr {$die_right - $lane_x - $lane_width}]
if {$spine < $spine_least || $strip < $strip_least} {
  utl::error FLW 102 [format "spine %.1f um and strip %.1f um are too narrow" $spine $strip]
}

# VERTICAL POSITIONS
# Lane 3 sits on the core's south edge and lane 0 under its north edge. The
# inner lane of each pair is put on a row edge no more than the channel
# limit away, and the band between lanes 1 and 2 takes the rest.
set lane3_y $core_bottom
set lane2_y [snap_down [expr {$lane3_y + $lane_height + $channel_most}] $core_bottom $row_height]
set lane0_y [snap_down [expr {$core_top - $lane_height}] $core_bottom $row_height]
set lane1_y [snap_up [expr {$lane0_y - $lane_height - $channel_most}] $core_bottom $row_height]
set band [expr {$lane1_y - $lane2_y - $lane_height}]
if {$band < $band_least} {
  utl::error FLW 103 [format "band of %.1f um is too low" $band]
}

# PLACEMENT
# The placer moves each lane by a fraction of a track so that its pins land on
# the top's tracks, so the result is read back.
set placed {}
foreach index {0 1 2 3} y [list $lane0_y $lane1_y $lane2_y $lane3_y] {
  place_macro -macro_name u_lane$index -location [list $lane_x $y] -orientation R0
  set box [[$block findInst u_lane$index] getBBox]
  lappend placed [expr {double([$box yMin]) / $dbu}]
  utl::info FLW 104 [format "u_lane%d at (%.2f, %.2f)" $index [expr {double([$box xMin]) / $dbu}] [lindex $placed end]]
}
lassign $placed lane0_y lane1_y lane2_y lane3_y
utl::info FLW 105 [format "spine %.2f um, strip %.2f um, band %.2f um, channels %.2f and %.2f um" \
  $spine $strip [expr {$lane1_y - $lane2_y - $lane_height}] \
  [expr {$lane0_y - $lane1_y - $lane_height}] [expr {$lane2_y - $lane3_y - $lane_height}]]

# SPINE BESIDE THE LANES
# The spine beside each lane and its channel is kept for the buses, so the
# placer puts no logic there. The blockages are soft, so that repair can still
# place repeaters on the long wires to the outer lanes.
set spine_left [$core xMin]
set spine_right [expr {round($lane_x * $dbu)}]
foreach {low high} [list $lane1_y $core_top $core_bottom [expr {$lane2_y + $lane_height}]] {
  set blockage [odb::dbBlockage_create $block $spine_left [expr {round($low * $dbu)}] $spine_right [expr {round($high * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 106 [format "spine kept for buses above %.2f um and below %.2f um" $lane1_y [expr {$lane2_y + $lane_height}]]
