# SUPPLY TAPS
# The chip's core ring feeds each rail at five taps, three on the north edge
# and two on the south edge. Each tap is a TopMetal2 stub from the rail's own
# bar, over the trunk nearest to its place, out to the die edge, and it is the
# block pin. A stub of the inner rail passes the outer bar through a gap,
# which a TopMetal1 bridge under the stub closes for the outer rail. The taps split each bar into equal
# shares (a sixth, a half and five sixths of the width on the north, a
# quarter and three quarters on the south), which keeps the current along
# the 14 um bars short.
set tap_length 20.0
set gap_clear 3.0
set bridge_overlap 10.0
set north_places {0.1667 0.5 0.8333}
set south_places {0.25 0.75}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set core [$block getCoreArea]

set gaps(north) {}
set gaps(south) {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # BARS AND TRUNKS OF THIS RAIL
  set north {}
  set south {}
  set trunks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
        continue
      }
      if {[$box getDX] > [$die dx] / 2} {
        if {[$box yMax] < [$core yMin]} {
          set south [list [$box yMin] [$box yMax]]
        } elseif {[$box yMin] > [$core yMax]} {
          set north [list [$box yMin] [$box yMax]]
        }
      } elseif {[$box getDY] > [$die dy] / 2} {
        lappend trunks [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {$north eq "" || $south eq "" || [llength $trunks] == 0} {
    utl::error FLW 120 "no bars or trunks found on $net_name"
  }

  # BLOCK PINS
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set half [expr {round($tap_length * $dbu / 2)}]
  set count 0
  foreach places [list $north_places $south_places] bar [list $north $south] {
    lassign $bar y_low y_high
    foreach place $places {
      set aim [expr {[$die xMin] + $place * [$die dx]}]
      set x [lindex $trunks 0]
      foreach trunk $trunks {
        if {abs($trunk - $aim) < abs($x - $aim)} {
          set x $trunk
        }
      }
      if {$y_low > [$core yMax]} {
        set stub [list [expr {$x - $half}] $y_low [expr {$x + $half}] [$die yMax]]
      } else {
        set stub [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] $y_high]
      }
      odb::dbSBox_create $net_swire($net_name) $top_layer {*}$stub STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer {*}$stub
      $pin setPlacementStatus FIRM
      if {$net_name eq $inner} {
        lappend gaps([expr {$y_low > [$core yMax] ? "north" : "south"}]) $x
      }
      incr count
    }
  }
  utl::info FLW 121 "$net_name has $count taps on TopMetal2"
}

# GAPS IN THE OUTER BARS
# Each stub of the inner rail crosses the outer bar through a gap 3 um clear
# of it on both sides. TopMetal1 under the gap joins the two ends of the bar,
# with a TopVia2 array on each end.
set outer_bars {}
set clear [expr {round($gap_clear * $dbu)}]
set overlap [expr {round($bridge_overlap * $dbu)}]
foreach swire [[$block findNet $outer] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDX] < [$die dx] / 2} {
      continue
    }
    set edge [expr {[$box yMin] > [$core yMax] ? "north" : "south"}]
    set bar [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $bar bar_left bar_bottom bar_right bar_top
    foreach x $gaps($edge) {
      set gap_left [expr {$x - $half - $clear}]
      set gap_right [expr {$x + $half + $clear}]
      foreach via_box [$swire getWires] {
        if {[$via_box isVia]} {
          lassign [$via_box getViaXY] via_x via_y
          if {$via_y > $bar_bottom && $via_y < $bar_top && $via_x > $gap_left - $overlap && $via_x < $gap_right + $overlap} {
            utl::error FLW 122 "a via of the $outer bar at ([expr {$via_x / double($dbu)}], [expr {$via_y / double($dbu)}]) lies in a tap gap"
          }
        }
      }
    }
    lappend outer_bars [list $swire $box $edge $bar]
  }
}
foreach entry $outer_bars {
  lassign $entry swire box edge bar
  lassign $bar bar_left bar_bottom bar_right bar_top
  odb::dbSBox_destroy $box
  set left $bar_left
  foreach x [lsort -integer $gaps($edge)] {
    set gap_left [expr {$x - $half - $clear}]
    set gap_right [expr {$x + $half + $clear}]
    odb::dbSBox_create $swire $top_layer $left $bar_bottom $gap_left $bar_top STRIPE
    odb::dbSBox_create $swire $tm1 [expr {$gap_left - $overlap}] $bar_bottom [expr {$gap_right + $overlap}] $bar_top STRIPE
    set via [via_array [cut_count [expr {$bar_top - $bar_bottom}]] [cut_count $overlap]]
    foreach via_x [list [expr {$gap_left - $overlap / 2}] [expr {$gap_right + $overlap / 2}]] {
      odb::dbSBox_create $swire $via [on_grid $via_x] [on_grid [expr {($bar_bottom + $bar_top) / 2}]] STRIPE
    }
    set left $gap_right
  }
  odb::dbSBox_create $swire $top_layer $left $bar_bottom $bar_right $bar_top STRIPE
}
utl::info FLW 123 "[llength $gaps(north)] north and [llength $gaps(south)] south taps of $inner pass the $outer bars"
