proc fail {message} {
  puts "error: $message"
  puts "FAIL launch_ir"
  exit 1
}

foreach file [list $::env(IR_ODB) $::env(IR_POWER)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name"
}
file mkdir $::env(IR_OUT)

# LAYER RESISTANCE
# The solver takes each layer's resistance from the technology LEF in the database. A layer without one would
# conduct for free, so every routing and cut layer above the contacts must have it.
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in {GatPoly}} continue
  if {[$layer getResistance] <= 0} {
    fail "layer [$layer getName] has no resistance"
  }
}

# SUPPLY VOLTAGES
set supply $::env(IR_SUPPLY)
set source_volts [expr {[$net getSigType] eq "GROUND" ? 0 : $supply}]
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# INSTANCE POWER
# One leaf instance a line with its total power in the last column, as test_power.tcl and sign-off write it. A
# block (a lane in the top) is given its own level's total instead.
set blocks [dict create]
if {[info exists ::env(IR_BLOCK_POWER)]} {
  set blocks [dict create {*}$::env(IR_BLOCK_POWER)]
}
set table [open $::env(IR_POWER)]
gets $table header
if {[lindex [split $header \t] end] ne "total_w"} {
  fail "$::env(IR_POWER): header does not end in total_w"
}
set watts 0.0
set count 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set power [lindex $fields end]
  if {![string is double -strict $power]} {
    fail "$::env(IR_POWER): no power on line '$line'"
  }
  if {[dict exists $blocks $name]} {
    set power [dict get $blocks $name]
    dict unset blocks $name
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "instance $name of the power table is not in the layout"
  }
  psm::set_inst_power $inst $scene $power
  set watts [expr {$watts + $power}]
  incr count
}
close $table
if {[dict size $blocks]} {
  fail "blocks not in the power table: [dict keys $blocks]"
}
set unlisted [expr {[llength [$block getInsts]] - $count}]
puts [format "instance power: %d instances, %.3f mW, %d instances of the layout not in the table" $count \
  [expr {$watts * 1e3}] $unlisted]

# SOURCES
# A given list names points on the top metal of the grid (the lane's trunk landings), each fed over the width
# of the strap that holds it. Without one the solver feeds the net at its block pins, the top's stubs at the
# ring. Do not replace the pins by a list of squares over them: that gave 2.94 mV on the top's VSS at the
# workload where the pins give sign-off's 5.52 mV.
set units [$block getDefUnits]
set feed {}
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set list [open $::env(IR_SOURCES)]
  set body {}
  set inside 0
  while {[gets $list line] >= 0} {
    if {[regexp "^sources\\.$net_name\\s*=" $line]} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "\]"} {
      set inside 2
      break
    } elseif {$inside} {
      append body $line\n
    }
  }
  close $list
  if {$inside != 2} {
    fail "$::env(IR_SOURCES) has no list sources.$net_name"
  }
  set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
  set layers [lsort -unique [lmap {- layer x y} $points {set layer}]]
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sources [file join $::env(IR_OUT) $net_name.sources]
  set stream [open $sources w]
  foreach {- layer x y} $points {
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set width 0
    foreach box $boxes {
      lassign $box on x0 y0 x1 y1
      if {$on eq $layer && $x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
        set width [expr {max($width, min($x1 - $x0, $y1 - $y0))}]
      }
    }
    if {$width == 0} {
      fail "source ($x, $y) on $layer lies on no shape of $net_name"
    }
    puts $stream [format "%.3f,%.3f,%.3f,%s" $x $y [expr {double($width) / $units}] $source_volts]
  }
  close $stream
  if {[llength $points] == 0} {
    fail "no sources for $net_name in $::env(IR_SOURCES)"
  }
  puts "sources: [expr {[llength $points] / 4}] points from $::env(IR_SOURCES)"
  set feed [list -vsrc $sources]
} else {
  set pins 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts [format "source: pin on %s (%.2f %.2f) (%.2f %.2f)" [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        incr pins
      }
    }
  }
  if {$pins == 0} {
    fail "$net_name has no block pins to feed it"
  }
}

# SOLVE
set stem [file join $::env(IR_OUT) $net_name]
analyze_power_grid -net $net_name {*}$feed -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
puts "PASS launch_ir"
