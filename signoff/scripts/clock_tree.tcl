set check clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

set clock_name [setting CLOCK_NAME clk]
set max_insertion [setting CLOCK_MAX_INSERTION 5.1]
set max_skew [setting CLOCK_MAX_SKEW 0.7]
set sram_pattern [setting CLOCK_SRAM_PATTERN RM_IHPSG13_*]
set sram_pins [setting CLOCK_SRAM_PINS 56]
set sram_clock_names [setting CLOCK_SRAM_CLOCK_PINS {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}]

proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Each sink goes to a group: the top's own flops, the flops of each lane, and the SRAM clock pins.
proc group_of {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $::sram_pattern $cell]} {
    return sram
  }
  foreach lane $::lanes {
    if {[string first "$lane/" [get_full_name $pin]] == 0} {
      return $lane
    }
  }
  return top
}

# SINKS
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  fail "no clock $clock_name"
}
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
set every [all_registers -edge_triggered -clock_pins]
if {![llength $sinks]} {
  fail "$clock_name reaches no register"
}
set reached [dict create]
foreach pin $sinks {
  dict set reached [get_full_name $pin] 1
}
set missed {}
foreach pin $every {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}

# The SRAM clock pins are found from the macros, so that one the clock misses still counts.
set expected {}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ $sram_pattern"] {
  foreach name $sram_clock_names {
    set pin [get_pins -quiet [get_full_name $macro]/$name]
    if {[llength $pin]} {
      lappend expected [get_full_name $pin]
    }
  }
}
# A BIST clock pin is no register clock to the timer, so it joins the sinks when the clock arrives at it.
foreach pin $expected {
  if {![dict exists $reached $pin]} {
    set object [get_pins $pin]
    if {[arrival $object max] ne "" && [arrival $object min] ne ""} {
      dict set reached $pin 1
      lappend sinks $object
    }
  }
}
set sram_missed {}
foreach pin $expected {
  if {![dict exists $reached $pin]} {
    lappend sram_missed $pin
  }
}

# ARRIVALS
# Insertion is the late arrival. Skew is taken between the midpoints of early and late, which leaves the
# derates out, as the clock plan does.
set groups [dict create]
set latest ""
set unclocked {}
foreach pin $sinks {
  set late [arrival $pin max]
  set early [arrival $pin min]
  set name [get_full_name $pin]
  if {$late eq "" || $early eq ""} {
    lappend unclocked $name
    continue
  }
  set middle [expr {($late + $early) / 2.0}]
  set group [group_of $pin]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $middle $name $middle $name]
  }
  lassign [dict get $groups $group] count low low_pin high high_pin
  incr count
  if {$middle < $low} {
    set low $middle
    set low_pin $name
  }
  if {$middle > $high} {
    set high $middle
    set high_pin $name
  }
  dict set groups $group [list $count $low $low_pin $high $high_pin]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
}
if {$latest eq ""} {
  fail "no sink of $clock_name has an arrival"
}

# RESULT
set low_all 1e9
set high_all -1e9
puts [format "%-10s %7s %9s %9s" group sinks "first ns" "last ns"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count low low_pin high high_pin
  puts [format "%-10s %7d %9.3f %9.3f" $group $count $low $high]
  if {$low < $low_all} {
    set low_all $low
    set low_all_pin $low_pin
  }
  if {$high > $high_all} {
    set high_all $high
    set high_all_pin $high_pin
  }
}
set skew [expr {$high_all - $low_all}]
set sram_found [expr {[llength $expected] - [llength $sram_missed]}]
puts [format "mode %s corner %s" $mode $corner]
puts [format "insertion  %.3f ns at %s (limit %.2f)" {*}$latest $max_insertion]
puts [format "skew       %.3f ns, earliest %s, latest %s (limit %.2f)" $skew $low_all_pin $high_all_pin $max_skew]
puts [format "SRAM clock pins reached %d of %d, expected %d" $sram_found [llength $expected] $sram_pins]

set failed 0
if {[lindex $latest 0] > $max_insertion} {
  puts "insertion delay over the limit"
  set failed 1
}
if {$skew > $max_skew} {
  puts "skew over the limit"
  set failed 1
}
if {[llength $expected] != $sram_pins} {
  puts "the design has [llength $expected] SRAM clock pins, not $sram_pins"
  set failed 1
}
if {[llength $sram_missed]} {
  puts "SRAM clock pins without $clock_name: [lrange $sram_missed 0 9]"
  set failed 1
}
if {[llength $missed] || [llength $unclocked]} {
  puts "registers without $clock_name: [llength $missed], without an arrival: [llength $unclocked]"
  puts "  [lrange [concat $missed $unclocked] 0 9]"
  set failed 1
}
if {$failed} {
  puts "FAIL $check"
  exit 1
}
puts "PASS $check"
exit 0
