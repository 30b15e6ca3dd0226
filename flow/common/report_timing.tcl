# LOAD
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(RC_SCRIPT)
if {[info exists ::env(DESIGN_SPEF)]} {
  read_spef $::env(DESIGN_SPEF)
} else {
  estimate_parasitics -placement
}

# SETUP
# Setup binds at the slow corner, so the path lists take that one.
puts "setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3

# HOLD
# Both corners are listed, since the memories' hold times do not scale with the cells' between corners.
puts "hold"
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  puts "hold at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 3
}

# CHECKS
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
