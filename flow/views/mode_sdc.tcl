foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)

# The layout has its clock tree, so port budgets count from the mean arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(MODE_SOURCE)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
read_spef $::env(DESIGN_SPEF)

if {[info exists ::env(MODE_SDC)]} {
  write_sdc $::env(MODE_SDC)
}
set report [open $::env(MODE_REPORT) w]
puts $report [format "worst setup %.4f ns, worst hold %.4f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $report
report_checks -path_delay min_max -format end -group_path_count 10 >> $::env(MODE_REPORT)
