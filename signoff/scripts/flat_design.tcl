proc fail {message} {
  puts "error: $message"
  puts "FAIL $::check"
  exit 1
}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![llength $args]} {
    fail "$name is not set"
  }
  return [lindex $args 0]
}

# A SPEF that signoff has written for a flat layout may use another divider.
proc read_parasitics {file args} {
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    fail "cannot read $file: $message"
  }
}

# INPUTS
set top [setting FLAT_TOP glm_top]
set lane_cell [setting FLAT_LANE_CELL glm_lane]
set lanes [setting FLAT_LANES "u_lane0 u_lane1 u_lane2 u_lane3"]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set lane_netlist [setting FLAT_LANE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set lane_spef [setting FLAT_LANE_SPEF]
set boundary_spef [setting FLAT_BOUNDARY_SPEF]
set sdc [setting FLAT_SDC]
set libs [setting FLAT_LIBS]
foreach file [concat $libs [list $top_netlist $lane_netlist $top_spef $lane_spef $boundary_spef $sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "flat $top with $lane_cell at $lanes, mode $mode, corner $corner"

# NETLISTS
# The lane is read as its own netlist and never from its timing view, so no lane Liberty is loaded here.
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
foreach netlist [list $lane_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design $top} message] || ![sta::network_is_linked]} {
  fail "cannot link $top"
}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {[llength $instance] != 1} {
    fail "no instance $lane in $top"
  }
  if {[get_property $instance ref_name] ne $lane_cell || ![get_property $instance is_hierarchical]} {
    fail "$lane is not linked to the netlist of $lane_cell"
  }
}

# CONSTRAINTS AND PARASITICS
# The timer keeps the two halves of a net that crosses into a lane apart and drops the far half, so such nets
# come last from the joined boundary SPEF. The top's parasitics are read again after the SDC, because a
# set_load after the SPEF is timed wrongly.
foreach lane $lanes {
  read_parasitics $lane_spef -path $lane
}
read_parasitics $top_spef
read_parasitics $boundary_spef
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
  fail "cannot read $sdc: $message"
}
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $top_spef
read_parasitics $boundary_spef

# ANNOTATION
# Outputs that drive nothing, such as unused SRAM read ports, stay unannotated. A driver that is annotated
# only in part has a load that its net's parasitics miss, which is what a badly joined boundary gives.
with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report cannot be read"
}
if {$partial > 0} {
  fail "$partial drivers are annotated in part"
}
