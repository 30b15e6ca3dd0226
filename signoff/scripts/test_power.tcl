# POWER OF THE LANE UNDER ONE ACTIVITY
# The memory test's power comes from the gate-level activity of a whole test, the workload's from the
# activity that sign-off counted in its workload run. Both are computed here the same way, so they compare.
proc fail {message} {
  puts "error: $message"
  puts "FAIL test_power"
  exit 1
}

set lane_dir $::env(POWER_LANE_DIR)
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
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
set source $::env(POWER_ACTIVITY)
if {![file readable $source]} {
  fail "missing $source"
}
if {[string match *.saif $source]} {
  read_saif -scope $::env(POWER_SCOPE) $source
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    }
  }
  puts "activity on $annotated of $pins pins"
  if {$annotated < $pins / 2} {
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
puts "PASS test_power"
