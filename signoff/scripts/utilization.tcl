set check utilization

proc fail {message} {
  puts "error: $message"
  puts "FAIL $::check"
  exit 1
}

# INPUTS
foreach name {UTIL_DEF UTIL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set target 53.0
if {[info exists ::env(UTIL_TARGET)]} {
  set target $::env(UTIL_TARGET)
}
set tolerance 3.0
if {[info exists ::env(UTIL_TOLERANCE)]} {
  set tolerance $::env(UTIL_TOLERANCE)
}
foreach file [concat $::env(UTIL_LEFS) [list $::env(UTIL_DEF)]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# LAYOUT
foreach lef $::env(UTIL_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
if {[catch {read_def $::env(UTIL_DEF)} message]} {
  fail "cannot read $::env(UTIL_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(UTIL_DEF)"
}
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
  fail "the core of [$block getName] has no area"
}

# AREAS
# Fill and decap cells are no logic. Taps would count, but the kit needs none.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_SPACER" || [string match -nocase "*fill*" [$master getName]] || [string match -nocase "*decap*" [$master getName]]} {
    incr skipped
  } elseif {[string match "CORE*" $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } else {
    fail "instance [$inst getName] of [$master getName] has master type $type"
  }
}

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free [expr {$core_area - $macro_area}]
puts [format "design          %s" [$block getName]]
puts [format "core            %.1f x %.1f um, %.0f um2" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
puts [format "cells           %d, %.0f um2" $cells $cell_area]
puts [format "macros          %d, %.0f um2" $macros $macro_area]
puts [format "fill and decap  %d, not counted" $skipped]
if {$free > 0} {
  puts [format "cells over the core left by the macros  %.1f%%" [expr {100.0 * $cell_area / $free}]]
}
puts [format "utilization     %.1f%% (target %.1f%% +- %.1f)" $utilization $target $tolerance]
if {$cells == 0 || abs($utilization - $target) > $tolerance} {
  puts "FAIL $check"
  exit 1
}
puts "PASS $check"
exit 0
