# POWER OF THE LANE UNDER ONE ACTIVITY
# The memory test's power comes from the gate-level activity of a whole test, the workload's from the
# activity that sign-off counted in its workload run. Both are computed here the same way, so they compare.
proc fail {message} {
  puts "error: $message"
  puts "FAIL test_power"
  exit 1
}

# A level other than the lane is named by POWER_LEVEL_DIR.
set lane_dir [expr {[info exists ::env(POWER_LEVEL_DIR)] ? $::env(POWER_LEVEL_DIR) : $::env(POWER_LANE_DIR)}]
set cells $::env(POWER_CELL_LIB)
foreach lib [concat [list $cells] $::env(POWER_SRAM_LIBS)] {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
foreach file [list $lane_dir/layout/final.odb $lane_dir/parasitics/typ_1p20V_25C.spef $::env(POWER_SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
read_db $lane_dir/layout/final.odb
read_spef $lane_dir/parasitics/typ_1p20V_25C.spef
# An empty POWER_MODE sources the constraints as the flow does, with the clock and no case analysis, so that
# the activity alone sets the mode pins.
set mode func
if {[info exists ::env(POWER_MODE)]} {
  set mode $::env(POWER_MODE)
}
if {$mode eq ""} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
set source $::env(POWER_ACTIVITY)
if {![file readable $source]} {
  fail "missing $source"
}
if {[string match *.saif $source] || [string match *.vcd $source]} {
  set reader [expr {[string match *.saif $source] ? "read_saif" : "read_vcd"}]
  if {[catch {$reader -scope $::env(POWER_SCOPE) $source} message]} {
    fail "cannot read $source: $message"
  }
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    }
  }
  puts "activity on $annotated of $pins pins"
  set outputs [all_registers -edge_triggered -output_pins]
  set switching 0
  foreach pin $outputs {
    if {[lindex [get_property $pin activity] 0] > 0} {
      incr switching
    }
  }
  puts "register outputs switching: $switching of [llength $outputs]"
  set least [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.5}]
  if {$annotated < $least * $pins} {
    fail "the activity annotates too few pins"
  }
} else {
  namespace eval ::so {}
  source $source
}

# REPORT
report_power
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "total power %.3f mW" [expr {$total * 1e3}]]

# INSTANCE POWER
if {[info exists ::env(POWER_INSTANCES)]} {
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
puts "PASS test_power"
