# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# LINK
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set cell [get_cells $name]
  if {[$cell liberty_cell] eq "NULL"} {
    lappend faults "instance $name of [[$inst getMaster] getName] has no Liberty cell"
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins $name/[$mterm getName]]
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "LEF pin $name/[$mterm getName] is not connected"
    } elseif {[$pin liberty_port] eq "NULL"} {
      lappend faults "LEF pin $name/[$mterm getName] has no Liberty pin"
    } elseif {[string toupper [get_property $pin direction]] ne [string map {INOUT BIDIRECT} [$mterm getIoType]]} {
      lappend faults "pin $name/[$mterm getName] is [get_property $pin direction] in Liberty, [$mterm getIoType] in LEF"
    }
  }
  foreach pin [get_pins $name/*] {
    if {[[$inst getMaster] findMTerm [get_property $pin lib_pin_name]] eq "NULL"} {
      lappend faults "Liberty pin [get_full_name $pin] has no LEF pin"
    }
  }
}

# TIMING
read_sdc $::env(VIEW_SDC)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {check slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e-3} {
    lappend faults "no $check path is timed"
  }
}
report_checks -path_delay min_max -format end -group_path_count 2

foreach fault $faults {
  puts "FAULT: $fault"
}
puts [format "link %s: %d instances, worst setup %.3f ns, worst hold %.3f ns, %d faults" \
  $::env(VIEW_LIB) [llength [[ord::get_db_block] getInsts]] [expr {$setup * 1e9}] [expr {$hold * 1e9}] [llength $faults]]
if {[llength $faults]} {
  exit 1
}
