proc fail {message} {
  puts "error: $message"
  puts "FAIL level_timing"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# INPUTS
set top [setting LEVEL_TOP]
set netlist [setting LEVEL_NETLIST]
set spef [setting LEVEL_SPEF]
set sdc [setting LEVEL_SDC]
set libs [setting LEVEL_LIBS]
set mode [setting LEVEL_MODE]
set corner [setting LEVEL_CORNER]
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "$top, mode $mode, corner $corner, parasitics $spef"

# DESIGN
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $netlist} message]} {
  fail "cannot read $netlist: $message"
}
if {[catch {link_design $top} message] || ![sta::network_is_linked]} {
  fail "cannot link $top"
}

# CONSTRAINTS AND PARASITICS
# The SPEF is read again after the SDC, because a set_load after the SPEF is timed wrongly.
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the parasitic annotation report cannot be read"
}
puts "unannotated drivers $unannotated"
if {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics in $spef"
}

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

if {$failed} {
  puts "FAIL level_timing"
  exit 1
}
puts "PASS level_timing"
exit 0
