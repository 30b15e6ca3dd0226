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
# A lane's flops see its clock port's arrival plus the lane's own insertion
# delay, which its timing view gives as the clock tree path of the port.
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match u_lane* [get_full_name $pin]]} {
    lappend flops [get_property $pin arrival_max_rise]
  }
}
set flops [lsort -real $flops]
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
puts [format "corner %s: %d flops, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  $::env(CORNER) [llength $flops] [lindex $flops 0] [lindex $flops end] $mean \
  [expr {[lindex $flops end] - [lindex $flops 0]}]]

set ports {}
foreach index {0 1 2 3} {
  set arrival [get_property [get_pins u_lane$index/clk] arrival_max_rise]
  lappend ports $arrival
  puts [format "lane u_lane%d clock port %.3f ns" $index $arrival]
}
set ports [lsort -real $ports]
puts [format "lane clock ports spread %.3f ns" [expr {[lindex $ports end] - [lindex $ports 0]}]]
report_clock_latency -include_internal_latency -digits 3
