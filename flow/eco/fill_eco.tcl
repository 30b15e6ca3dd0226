set started [clock milliseconds]
set scripts [file dirname [file normalize [info script]]]
set out $::env(ECO_DIR)
source $scripts/load.tcl
source $scripts/reroute.tcl
source $scripts/checks.tcl
source $scripts/../fill/metal_fill.tcl
source $scripts/../fill/ground_fill.tcl
set block [ord::get_db_block]
set setup_floor $::env(FILL_ECO_SETUP_FLOOR)
set hold_floor $::env(FILL_ECO_HOLD_FLOOR)

# PARASITICS WITH AND WITHOUT FILL
# The slow corner takes the fill grounded and the fast corner the wires without it, each at its own scaled
# rules. The first check reads the fill stage's layout as extracted before this session. After a repair the
# metal fill is drawn again in the session as the fill stage draws it, but without the decoupling cells, and
# leaves the database before anything else reads it.
proc read_bounds {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0} {
    puts "error: the parasitics of $slow and $fast do not cover every driver\n$annotation"
    exit 1
  }
}

define_process_corner -ext_model_index 0 X
proc extract_bounds {name} {
  set block [ord::get_db_block]
  metal_fill
  ground_fill
  extract_parasitics -ext_model_file $::env(FILL_ECO_SLOW_RULES)
  write_spef ${name}_slow.spef
  odb::dbNet_destroy [$block findNet FILL_GROUND]
  extract_parasitics -ext_model_file $::env(FILL_ECO_FAST_RULES)
  write_spef ${name}_fast.spef
  read_bounds ${name}_slow.spef ${name}_fast.spef
}

# FIRST CHECK
read_bounds $::env(FILL_ECO_SLOW_SPEF) $::env(FILL_ECO_FAST_SPEF)
set before [check $out/input_drc.rpt $setup_floor $hold_floor]
set after $before
set counts [dict create added 0 resized 0 moved 0 removed 0 rerouted 0]

# REPAIR ROUNDS
# The first round only resizes cells, and later rounds may buffer too, three rounds at most. Cells stay where
# they are, so that legalizing moves only the new and resized ones. Hold repair pads only the ends under its
# margin, because padding the others as well put 107 buffers into the lane where 4 close every miss.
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
  set moves [expr {$rounds == 1 ? "size" : "size,buffer"}]
  if {[llength [dict get $found "setup misses slow"]]} {
    repair_timing -setup -sequence $moves -setup_margin $::env(ECO_SETUP_MARGIN) {*}$match
  }
  if {[llength [concat [dict get $found "hold misses slow"] [dict get $found "hold misses fast"]]]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves {*}$match
  }
  dict for {key value} [route_changes $state $out/9_fill_eco_route_drc.rpt] {
    dict incr counts $key $value
  }
  extract_bounds $out/9_fill_eco
  set after [check $out/9_fill_eco_drc.rpt $setup_floor $hold_floor]
}

# OUTPUTS
write_db $out/9_fill_eco.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/9_fill_eco.def
write_verilog -remove_cells [physical_masters] $out/9_fill_eco.v

# REPORT
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? "mode $::env(SIGNOFF_MODE)" : "the flow's mode (SIGNOFF_MODE unset)"}]
set lines [list "Fill ECO stage of [$block getName]" "" \
  "input        $::env(ECO_INPUT)" \
  "constraints  [join $::env(ECO_SDC) {, }], in $mode, read after the clock tree" \
  "parasitics   slow with the fill grounded, fast without it, at the corners' scaled rules" \
  "before       $::env(FILL_ECO_SLOW_SPEF), $::env(FILL_ECO_FAST_SPEF)" \
  "after        the repaired wires with the metal fill of $::env(FILL_CONFIG) drawn again in the session" \
  "corners      slow for setup, slew and capacitance, slow and fast for hold" \
  "misses       setup under $setup_floor ns at the slow corner, hold under $hold_floor ns" \
  "margins      repairs aim at $::env(ECO_SETUP_MARGIN) ns of setup and $::env(ECO_HOLD_MARGIN) ns of hold slack"]
if {[write_report $out/fill_eco_report.txt $lines $before $after $rounds $counts $started]} {
  exit 1
}
