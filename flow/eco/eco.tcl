set started [clock milliseconds]
set scripts [file dirname [file normalize [info script]]]
set out $::env(ECO_DIR)
source $scripts/load.tcl
source $scripts/reroute.tcl
set block [ord::get_db_block]

# CHECKS
# Endpoints under zero slack, as {endpoint slack}, worst first.
proc misses {side corner} {
  set found {}
  set ends [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      lappend found [list [get_full_name [get_property $end endpoint]] [format %.3f $slack]]
    }
  }
  return $found
}

# Pins over a limit at the slow corner, as {pin slack}.
proc over_limit {kind} {
  with_output_to_variable text {
    report_check_types -$kind -violators -corner slow -digits 3 -no_line_splits
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend found [list $pin $slack]
    }
  }
  return $found
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Worst slacks, the misses found and the counts of the layout checks.
proc check {drc_report} {
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks "setup slack $corner (ns)" [format %.3f [worst_slack -max -corner $corner]]
    dict set slacks "hold slack $corner (ns)" [format %.3f [worst_slack -min -corner $corner]]
  }
  set found [dict create \
    "setup misses slow" [misses max slow] \
    "hold misses slow" [misses min slow] \
    "hold misses fast" [misses min fast] \
    "slew violations slow" [over_limit max_slew] \
    "capacitance violations slow" [over_limit max_capacitance] \
    "fanout violations" [over_limit max_fanout]]
  drt::check_drc -output_file $drc_report
  set channel [open $drc_report]
  set router [regexp -all -line {^violation type} [read $channel]]
  close $channel
  set layout [dict create "router violations" $router "antenna violations" [check_antennas] \
    "unrouted nets" [unrouted_nets]]
  return [list $slacks $found $layout]
}

proc physical_masters {} {
  set types {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)}
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
      if {[regexp $types [$master getType]] || ([get_lib_cells -quiet */$name] eq "" && ![llength $signals])} {
        lappend names $name
      }
    }
  }
  return $names
}

# FIRST CHECK
extract_wires $out/7_eco.spef
set before [check $out/input_drc.rpt]
set after $before
set counts [dict create added 0 resized 0 moved 0 removed 0 rerouted 0]

# REPAIR ROUNDS
# Each round repairs what the last check found, routes the change and checks again, three rounds at most.
# Fillers leave the rows for a round and come back after routing.
set match [expr {$::env(MATCH_CELL_FOOTPRINT) ? "-match_cell_footprint" : ""}]
set rounds 0
while {[llength [concat {*}[dict values [lindex $after 1]]]] && $rounds < 3} {
  incr rounds
  set found [lindex $after 1]
  remove_fillers
  set state [layout_state]
  global_route -start_incremental
  if {[llength [concat [dict get $found "slew violations slow"] [dict get $found "capacitance violations slow"] \
      [dict get $found "fanout violations"]]]} {
    repair_design {*}$match
  }
  if {[llength [dict get $found "setup misses slow"]]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$match
  }
  if {[llength [concat [dict get $found "hold misses slow"] [dict get $found "hold misses fast"]]]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$match
  }
  dict for {key value} [route_changes $state $out/7_eco_route_drc.rpt] {
    dict incr counts $key $value
  }
  extract_wires $out/7_eco.spef
  set after [check $out/7_eco_drc.rpt]
}

# OUTPUTS
# The DEF leaves out the routing obstructions and the netlist the physical cells, as the flow's final ones do.
write_db $out/7_eco.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/7_eco.def
write_verilog -remove_cells [physical_masters] $out/7_eco.v

# REPORT
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? "mode $::env(SIGNOFF_MODE)" : "the flow's mode (SIGNOFF_MODE unset)"}]
set lines [list "ECO stage of [$block getName]" "" \
  "input        $::env(ECO_INPUT)" \
  "constraints  [join $::env(ECO_SDC) {, }], in $mode, read after the clock tree" \
  "parasitics   extracted from the routed wires with the platform's rules, one extraction for both corners" \
  "corners      slow for setup, slew and capacitance, slow and fast for hold" \
  "margins      repairs aim at $::env(ECO_SETUP_MARGIN) ns of setup and $::env(ECO_HOLD_MARGIN) ns of hold slack" \
  "" [format "%-30s %10s %10s" figure before after]]
foreach part {0 1 2} {
  dict for {label value} [lindex $before $part] {
    set later [dict get [lindex $after $part] $label]
    if {$part == 1} {
      set value [llength $value]
      set later [llength $later]
    }
    lappend lines [format "%-30s %10s %10s" $label $value $later]
  }
}
lappend lines "" [format "repair rounds %d: cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
  $rounds {*}[dict values $counts]]

foreach {title result} [list "Found before repair" $before "Left after repair" $after] {
  set listed [dict filter [lindex $result 1] script {kind items} { llength $items }]
  if {![dict size $listed]} continue
  lappend lines "" "$title:"
  dict for {kind items} $listed {
    foreach item [lrange $items 0 49] {
      lappend lines [format "  %-28s %-60s %s" $kind {*}$item]
    }
    if {[llength $items] > 50} {
      lappend lines "  $kind: [expr {[llength $items] - 50}] more"
    }
  }
}

set left [expr {[llength [concat {*}[dict values [lindex $after 1]]]] + \
  [tcl::mathop::+ {*}[dict values [lindex $after 2]]]}]
if {!$rounds} {
  set verdict "Nothing to repair: no setup, hold, slew, capacitance or fanout miss was found, and the outputs are the input written under new names."
} elseif {$left} {
  set verdict "Misses remain after $rounds repair rounds: $left, counted above."
} else {
  set verdict "Repaired: every miss found is closed, and detailed routing ended with no violation."
}
if {!$rounds && $left} {
  set verdict "Nothing to repair in timing, but the input's layout checks fail: $left, counted above."
}
lappend lines "" $verdict [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

set channel [open $out/eco_report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$left} {
  exit 1
}
