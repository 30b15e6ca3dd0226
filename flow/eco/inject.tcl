set scripts [file dirname [file normalize [info script]]]
set out $::env(ECO_DIR)
source $scripts/load.tcl
source $scripts/reroute.tcl
set block [ord::get_db_block]
extract_wires $out/input.spef

remove_fillers
set state [layout_state]
global_route -start_incremental

# Swaps a cell for the weakest of its kind, if it has one.
proc weaken {inst} {
  if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive] || $drive == 1} {
    return 0
  }
  set weak [[ord::get_db] findMaster ${kind}_1]
  if {$weak eq "NULL" || [get_lib_cells -quiet */${kind}_1] eq ""} {
    return 0
  }
  puts "injected: [$inst getName] [[$inst getMaster] getName] -> ${kind}_1"
  $inst swapMaster $weak
  return 1
}

# LATE PATHS
# Every driver on the 50 worst late paths at the slow corner is weakened.
set weakened 0
set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 50 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} {
      incr weakened [weaken $inst]
    }
  }
}

# BLOCK INPUTS
# Of the block inputs whose driver has a weaker twin, the eight with the steepest slew lose it too.
set inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_([2-9]|[0-9]{2})$} [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    lappend inputs [list [get_property $pin slew_max] [$driver getInst]]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $inputs] 0 7] {
  incr weakened [weaken [lindex $item 1]]
}
puts "injected: $weakened cells weakened"

# ROUTE
set counts [route_changes $state $out/injected_route_drc.rpt]
puts "injected: $counts"
extract_wires $out/injected.spef
foreach corner {slow fast} {
  puts "injected: $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
write_db $out/injected.odb
