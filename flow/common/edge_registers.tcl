# EDGE REGISTERS
# Every block port is registered at the block's edge, so the register behind each data port is fixed in the rows
# nearest its pin before global placement, and the long wire runs after the register. Ports that reach more
# than four registers (resets, scan and test controls) are left to the placer. POST_GLOBAL_PLACE frees them again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set reach [expr {60 * [$block getDbUnitsPerMicron]}]

proc is_flop {inst} {
  return [string match *dfrb* [[$inst getMaster] getName]]
}

# ROW SPANS
# Each row level keeps the free span of its piece nearest each core edge, so registers pack against the edge.
set spans {}
foreach row $rows {
  set box [$row getBBox]
  set level [$box yMin]
  dict set orients $level [$row getOrient]
  if {![dict exists $spans left $level] || [$box xMin] < [lindex [dict get $spans left $level] 0]} {
    dict set spans left $level [list [$box xMin] [$box xMax]]
  }
  if {![dict exists $spans right $level] || [$box xMax] > [lindex [dict get $spans right $level] 1]} {
    dict set spans right $level [list [$box xMin] [$box xMax]]
  }
}

proc take_slot {side pin_y width} {
  upvar spans spans core core reach reach
  set levels [dict keys [dict get $spans $side]]
  set order [lsort -integer -index 1 [lmap level $levels { list $level [expr {abs($level - $pin_y)}] }]]
  foreach pair $order {
    set level [lindex $pair 0]
    lassign [dict get $spans $side $level] low high
    if {$side eq "left" && $low - [$core xMin] + $width <= $reach && $low + $width <= $high} {
      dict set spans $side $level [list [expr {$low + $width}] $high]
      return [list $low $level]
    }
    if {$side eq "right" && [$core xMax] - $high + $width <= $reach && $high - $width >= $low} {
      dict set spans $side $level [list $low [expr {$high - $width}]]
      return [list [expr {$high - $width}] $level]
    }
  }
  return {}
}

set fixed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set registers {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers [$iterm getInst]
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
        lappend registers [$iterm getInst]
      }
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > 4} {
    continue
  }
  set pin_box [$bterm getBBox]
  set side [expr {[$pin_box xMin] - [$core xMin] < [$core xMax] - [$pin_box xMax] ? "left" : "right"}]
  foreach inst $registers {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set slot [take_slot $side [$pin_box yMin] [[$inst getMaster] getWidth]]
    if {$slot eq ""} {
      continue
    }
    $inst setOrient [dict get $orients [lindex $slot 1]]
    $inst setLocation {*}$slot
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "edge registers: $fixed fixed beside their pins"
