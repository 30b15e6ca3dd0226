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

# SCAN ENABLE
# In shift mode only test_mode is held, so scan_en is timed from its port to every scan flop. Its buffer
# tree shows in the latest and earliest arrival at an enable pin, which include the port's input delay of 10 ns.
set enable_name [setting FLAT_SCAN_ENABLE scan_en]
if {$mode eq "shift"} {
  set enable [get_ports -quiet $enable_name]
  if {![llength $enable]} {
    fail "no port $enable_name"
  }
  foreach {kind path_delay} {setup max hold min} {
    set paths [find_timing_paths -from $enable -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$enable_name reaches no timed endpoint in shift mode"
    }
    set path [lindex $paths 0]
    set slack($kind) [get_property $path slack]
    set arrival($kind) [get_property [lindex [get_property $path points] end] arrival]
  }
  puts [format "%s %s %s  setup slack %8.3f ns  hold slack %8.3f ns  latest arrival %.3f ns  earliest %.3f ns" \
    $enable_name $mode $corner $slack(setup) $slack(hold) $arrival(setup) $arrival(hold)]
  if {$slack(setup) < 0 || $slack(hold) < 0} {
    set failed 1
  }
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
