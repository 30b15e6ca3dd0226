# LOAD
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::SIGNOFF_MODE $::env(CHECK_MODE)
read_sdc $::env(DESIGN_SDC)
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# Warnings of the reader and of check_setup are judged from the log by the caller.
check_setup -verbose -unconstrained_endpoints

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAULT macro $name is [$inst getPlacementStatus]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAULT macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAULT macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"
if {[catch {check_placement -verbose} message]} {
  puts "FAULT placement: $message"
  incr faults
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAULT grid $net: $message"
    incr faults
  }
}

puts "placement faults: $faults"
if {$faults > 0} {
  exit 1
}
