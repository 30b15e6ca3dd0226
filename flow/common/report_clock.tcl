# LOAD
# One corner a session, as sign-off times it.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
if {[info exists ::env(DESIGN_SPEF)]} {
  read_spef $::env(DESIGN_SPEF)
} else {
  estimate_parasitics -placement
}

# Derates would stretch every arrival by 5%, so arrivals are read without them.
unset_timing_derate

# ARRIVALS
set flops {}
set memories {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend memories [list [get_full_name $pin] $arrival]
  } else {
    lappend flops $arrival
  }
}
set flops [lsort -real $flops]
set count [llength $flops]
set mean [expr {[tcl::mathop::+ {*}$flops] / $count}]
set early [lindex $flops 0]
set late [lindex $flops end]
set all [concat $flops [lmap item $memories {lindex $item 1}]]
set all [lsort -real $all]

puts [format "corner %s: %d flops, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  $::env(CORNER) $count $early $late $mean [expr {$late - $early}]]
foreach item [lsort -index 0 $memories] {
  lassign $item name arrival
  puts [format "  %-40s %.3f ns, %+.3f ns from the flops' mean" $name $arrival [expr {$arrival - $mean}]]
}
puts [format "skew over flops and memories %.3f ns" [expr {[lindex $all end] - [lindex $all 0]}]]
