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
estimate_parasitics -placement

# SETUP
# Setup is worst at the slow corner and hold at the fast one, so the summary needs no corner.
puts "setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3

# HOLD
puts "hold"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3

# CHECKS
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
