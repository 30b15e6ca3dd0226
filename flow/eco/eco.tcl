set started [clock milliseconds]
set scripts [file dirname [file normalize [info script]]]
set out $::env(ECO_DIR)
source $scripts/load.tcl
source $scripts/reroute.tcl
source $scripts/checks.tcl
set block [ord::get_db_block]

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
  "margins      repairs aim at $::env(ECO_SETUP_MARGIN) ns of setup and $::env(ECO_HOLD_MARGIN) ns of hold slack"]
if {[write_report $out/eco_report.txt $lines $before $after $rounds $counts $started]} {
  exit 1
}
