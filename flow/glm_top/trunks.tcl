# POWER TRUNKS
# TopMetal2 trunks run north to south over every TopMetal1 stripe column and
# carry the current of the middle lanes and the band from the tap bars. They
# are drawn here because the grid generator draws TopMetal2 only east to west.
# Where a trunk crosses TopMetal1 of its own net (the lane's supply pins and
# the top's stripes) it gets TopVia2 arrays.
set trunk_width 24.0
set jumper_width 10.0
set bar_gap 3.0
set array_pitch 30.0
set array_rows 5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set die [$block getDieArea]
set core [$block getCoreArea]

# VIA ARRAYS
# Cuts are 0.9 um at 1.96 um pitch, with 0.6 um of metal round the array.
set cut [expr {round(0.9 * $dbu)}]
set cut_space [expr {round(1.06 * $dbu)}]
set enclosure [expr {round(0.6 * $dbu)}]
set via_rule [$tech findViaGenerateRule viagen67]

proc cut_count {length} {
  upvar cut cut cut_space cut_space enclosure enclosure
  expr {max(0, ($length - 2 * $enclosure + $cut_space) / ($cut + $cut_space))}
}

# An array's centre lies on a 10 nm grid, so that its cut edges, 0.45 um
# away, fall on the 5 nm manufacturing grid.
proc on_grid {value} {
  upvar dbu dbu
  set grid [expr {round(0.01 * $dbu)}]
  expr {$value / $grid * $grid}
}

proc via_array {rows columns} {
  upvar block block via_rule via_rule tm1 tm1 tm2 tm2 cut_layer cut_layer cut cut cut_space cut_space enclosure enclosure
  set name "trunk_via_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $via_rule
  set params [$via getViaParams]
  $params setBottomLayer $tm1
  $params setCutLayer $cut_layer
  $params setTopLayer $tm2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $cut_space
  $params setYCutSpacing $cut_space
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter $enclosure
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

# BARS
# The ring's TopMetal2 sides. The net whose bars lie nearer the core meets
# its trunks on TopMetal2, the other one through the TopMetal1 stripes that
# pass under the inner bar.
foreach net_name {VDD VSS} {
  set bar_south($net_name) {}
  set bar_north($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] < [$die dx] / 2} {
        continue
      }
      if {[$box yMax] < [$core yMin]} {
        set bar_south($net_name) [list [$box yMin] [$box yMax]]
      } elseif {[$box yMin] > [$core yMax]} {
        set bar_north($net_name) [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {$bar_south($net_name) eq "" || $bar_north($net_name) eq ""} {
    utl::error FLW 140 "no tap bars found on $net_name"
  }
}
set inner [expr {[lindex $bar_south(VDD) 0] > [lindex $bar_south(VSS) 0] ? "VDD" : "VSS"}]
set inner_south_top [lindex $bar_south($inner) 1]
set inner_north_bottom [lindex $bar_north($inner) 0]
set gap [expr {round($bar_gap * $dbu)}]

# OWN TOPMETAL1 OF EACH NET
# The top's stripes, and the supply pins of every lane.
foreach net_name {VDD VSS} {
  set own_metal($net_name) {}
  set trunk_columns($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} {
        continue
      }
      lappend own_metal($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
        lappend trunk_columns($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set trunk_columns($net_name) [lsort -integer -unique $trunk_columns($net_name)]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "glm_lane"} {
    continue
  }
  set transform [odb::dbTransform [$inst getOrient] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $tm1} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend own_metal([$net getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

# JUMPERS UNDER THE INNER BAR
# The grid generator draws no TopMetal1 between a lane and the ring, so the
# outer net's trunks get their own TopMetal1 jumper down to the outer bar,
# kept 2 um clear of the lane's obstruction.
set outer [expr {$inner eq "VDD" ? "VSS" : "VDD"}]
set jumper_half [expr {round($jumper_width * $dbu / 2)}]
set lane_clear [expr {round(2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net_swire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
proc covered {shapes x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape left bottom right top
    if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
      return 1
    }
  }
  return 0
}
set jumpers 0
foreach x $trunk_columns($outer) {
  set x0 [expr {$x - $jumper_half}]
  set x1 [expr {$x + $jumper_half}]
  foreach bar [list $bar_south($outer) $bar_north($outer)] \
      span [list [list [lindex $bar_south($outer) 0] [expr {[$core yMin] - $lane_clear}]] \
             [list [expr {[$core yMax] + $lane_clear}] [lindex $bar_north($outer) 1]]] {
    lassign $span y0 y1
    if {[covered $own_metal($outer) $x0 $y0 $x1 $y1]} {
      continue
    }
    odb::dbSBox_create $net_swire($outer) $tm1 $x0 $y0 $x1 $y1 STRIPE
    lappend own_metal($outer) [list $x0 $y0 $x1 $y1]
    lassign $bar bar_bottom bar_top
    set via [via_array [cut_count [expr {$bar_top - $bar_bottom}]] [cut_count [expr {$x1 - $x0}]]]
    odb::dbSBox_create $net_swire($outer) $via [on_grid $x] [on_grid [expr {($bar_bottom + $bar_top) / 2}]] STRIPE
    incr jumpers
  }
}
utl::info FLW 143 "$jumpers TopMetal1 jumpers from $outer trunks to the outer bars"

# TRUNKS AND VIAS
set half [expr {round($trunk_width * $dbu / 2)}]
set pitch [expr {round($array_pitch * $dbu)}]
set vias 0
foreach net_name {VDD VSS} {
  set net_wire $net_swire($net_name)
  if {$net_name eq $inner} {
    set bottom [lindex $bar_south($net_name) 0]
    set top [lindex $bar_north($net_name) 1]
  } else {
    set bottom [expr {$inner_south_top + $gap}]
    set top [expr {$inner_north_bottom - $gap}]
  }
  foreach x $trunk_columns($net_name) {
    set left [expr {$x - $half}]
    set right [expr {$x + $half}]
    odb::dbSBox_create $net_wire $tm2 $left $bottom $right $top STRIPE

    # Vias stay off the bars, where the grid generator has placed its own.
    foreach shape $own_metal($net_name) {
      lassign $shape x0 y0 x1 y1
      set x0 [expr {max($x0, $left)}]
      set x1 [expr {min($x1, $right)}]
      set y0 [expr {max($y0, $bottom, $inner_south_top)}]
      set y1 [expr {min($y1, $top, $inner_north_bottom)}]
      set columns_of_cuts [cut_count [expr {$x1 - $x0}]]
      set height [expr {$y1 - $y0}]
      if {$columns_of_cuts < 1 || [cut_count $height] < 1} {
        continue
      }
      set x_centre [on_grid [expr {($x0 + $x1) / 2}]]
      set count [expr {max(1, $height / $pitch)}]
      set step [expr {$height / $count}]
      set rows [expr {min($array_rows, [cut_count $step])}]
      set via [via_array $rows $columns_of_cuts]
      for {set index 0} {$index < $count} {incr index} {
        set y_centre [on_grid [expr {$y0 + $step * $index + $step / 2}]]
        odb::dbSBox_create $net_wire $via $x_centre $y_centre STRIPE
        incr vias
      }
    }
  }
  utl::info FLW 141 [format "%s: %d trunks of %.1f um on TopMetal2" $net_name [llength $trunk_columns($net_name)] $trunk_width]
}
utl::info FLW 142 "$vias TopVia2 arrays from the trunks to TopMetal1"

source [file join [file dirname [info script]] taps.tcl]
