# SUPPLY TAPS
# The chip's core ring feeds each rail at five taps, three on the north bar
# and two on the south bar. Each tap is a block pin on the rail's own bar,
# over the trunk nearest to its place. The taps split each bar into equal
# shares (a sixth, a half and five sixths of the width on the north, a
# quarter and three quarters on the south), which keeps the current along
# the 14 um bars short.
set tap_length 20.0
set north_places {0.1667 0.5 0.8333}
set south_places {0.25 0.75}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set core [$block getCoreArea]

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
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 121 "$net_name has $count taps on TopMetal2"
}
