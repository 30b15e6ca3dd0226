set check bist_timing
source [file join [file dirname [info script]] flat_design.tcl]

# PATH GROUPS
# The memory test's paths are judged apart from the functional ones: the controller's registers into the
# macros' BIST pins, the hist macros' port B read data into its capture registers, and the compare logic
# into the controller's fail flags.
set sram_pattern [setting CLOCK_SRAM_PATTERN RM_IHPSG13_*]
set flag_pattern [setting BIST_FLAG_PATTERN *u_mbist*fail_flag*]
set bist_pins {}
set read_pins {}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ $sram_pattern"] {
  set name [get_full_name $macro]
  foreach port {A B} {
    foreach pin {BIST_MEN BIST_WEN BIST_REN BIST_ADDR[*] BIST_DIN[*]} {
      set found [get_pins -quiet $name/${port}_$pin]
      foreach item $found {
        if {[llength [get_nets -quiet -of_objects $item]]} {
          lappend bist_pins $item
        }
      }
    }
  }
  if {[string match *2P* [get_property $macro ref_name]]} {
    lappend read_pins {*}[get_pins -quiet $name/B_DOUT[*]]
  }
}
set flags {}
foreach register [get_cells -hierarchical -quiet $flag_pattern] {
  lappend flags {*}[get_pins -quiet [get_full_name $register]/D]
}
puts [format "%d BIST input pins, %d port B read pins, %d fail flag inputs" \
  [llength $bist_pins] [llength $read_pins] [llength $flags]]

# SLACK
proc worst {kind args} {
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths {*}$args -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set failed 0
foreach {group selector} [list \
    "BIST pins" [list -to $bist_pins] \
    "port B read" [list -through $read_pins] \
    "compare" [list -to $flags]] {
  if {![llength [lindex $selector 1]]} {
    fail "no pins for the group $group"
  }
  set line [format "%-12s %s %s" $group $mode $corner]
  foreach kind {setup hold} {
    set slack [worst $kind {*}$selector]
    if {$slack eq ""} {
      fail "the group $group has no timed $kind path"
    }
    append line [format "  %s %8.3f ns" $kind $slack]
    if {$slack < 0} {
      set failed 1
    }
  }
  puts $line
}

# BIST ENABLE
# The macros' BIST_EN pins have no timing arc. The specification has them change a whole cycle before the
# first access, so the latest arrival must stay within one period of the launching edge.
set period [get_property [lindex [all_clocks] 0] period]
set latest ""
set latest_pin ""
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ $sram_pattern"] {
  foreach port {A B} {
    set pin [get_pins -quiet [get_full_name $macro]/${port}_BIST_EN]
    if {![llength $pin] || ![llength [get_nets -quiet -of_objects $pin]]} {
      continue
    }
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6 && ($latest eq "" || $value > $latest)} {
        set latest $value
        set latest_pin [get_full_name $pin]
      }
    }
  }
}
if {$latest eq ""} {
  fail "no BIST_EN pin has an arrival"
}
puts [format "%-12s %s %s  latest %8.3f ns at %s, period %.3f ns" "BIST_EN" $mode $corner $latest $latest_pin $period]
if {$latest >= $period} {
  set failed 1
}

# FUNCTIONAL PATHS FOR COMPARISON
set line [format "%-12s %s %s" "all paths" $mode $corner]
foreach {kind path_delay} {setup max hold min} {
  append line [format "  %s %8.3f ns" $kind [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]]
}
puts $line

# REPORTS
set report [setting FLAT_REPORT ""]
if {$report ne ""} {
  with_output_to_variable paths {
    foreach delay {max min} {
      report_checks -to $bist_pins -path_delay $delay -digits 3
      report_checks -through $read_pins -path_delay $delay -digits 3
      report_checks -to $flags -path_delay $delay -digits 3
    }
  }
  set stream [open $report w]
  puts $stream $paths
  close $stream
  puts "paths in $report"
}

if {$failed} {
  puts "FAIL $check"
  exit 1
}
puts "PASS $check"
