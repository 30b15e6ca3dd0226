# SUPPLY TAPS
# The chip's core ring feeds each rail at five taps, three on the north bar
# and two on the south bar. Each tap is a block pin on the rail's own bar, at
# the spine trunk, the middle (north only) and the east trunk.
set tap_length 20.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set trunk_layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # RING SHAPES OF THIS RAIL
  set north {}
  set south {}
  set trunk_centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {[$box getTechLayer] eq $top_layer && $width > [$die dx] / 2} {
        if {$north eq "" || [$box yMin] > [lindex $north 0]} {
          set north [list [$box yMin] [$box yMax]]
        }
        if {$south eq "" || [$box yMin] < [lindex $south 0]} {
          set south [list [$box yMin] [$box yMax]]
        }
      }
      if {[$box getTechLayer] eq $trunk_layer && $height > [$die dy] / 2} {
        lappend trunk_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set trunk_centres [lsort -integer -unique $trunk_centres]
  set west_x [lindex $trunk_centres 0]
  set east_x [lindex $trunk_centres end]
  if {$north eq "" || $south eq "" || [llength $trunk_centres] < 2} {
    utl::error FLW 120 "no ring found on $net_name"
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
  set taps [list \
    [concat $west_x $north] [concat $middle_x $north] [concat $east_x $north] \
    [concat $west_x $south] [concat $east_x $south]]
  foreach tap $taps {
    lassign $tap x y_low y_high
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high
    $pin setPlacementStatus FIRM
  }
  utl::info FLW 121 "$net_name has [llength $taps] taps on TopMetal2"
}
