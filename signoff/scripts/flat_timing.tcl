set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# SLACK
set failed 0
foreach {kind path_delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
  if {$worst > 1e29} {
    fail "no $kind path is constrained"
  }
  set verdict ok
  if {$worst < 0} {
    set verdict negative
    set failed 1
  }
  puts [format "%-5s %s %s  wns %8.3f ns  tns %9.3f ns  %s" $kind $mode $corner $worst $total $verdict]
}

# REPORTS
set report [setting FLAT_REPORT ""]
if {$report ne ""} {
  file mkdir [file dirname $report]
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
  }
  set stream [open $report w]
  puts $stream $annotation
  puts $stream $paths
  close $stream
  puts "paths in $report"
}

if {$failed} {
  puts "FAIL $check"
  exit 1
}
puts "PASS $check"
exit 0
