set started [clock milliseconds]
set scripts [file dirname [file normalize [info script]]]
set out $::env(FILL_DIR)
set name $::env(FILL_NAME)
source $scripts/ground_fill.tcl
source $scripts/metal_fill.tcl
read_db $::env(FILL_INPUT)
set block [ord::get_db_block]
set lines [list "Fill stage of [$block getName]" "" "input        $::env(FILL_INPUT)" "rules        $::env(FILL_CONFIG)"]

# DECOUPLING CELLS
# The fillers give way to decoupling cells, which add Activ, Metal1 and on-die capacitance. The cell of the
# eight-site name is seven sites wide, so the rows are filled again from empty rather than by swapping masters.
# Only the narrow fillers close what the decoupling cells leave.
remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set database [ord::get_db]
set placed [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} {
    dict incr placed $master
  }
}
dict for {master count} $placed {
  lappend lines [format "%-15s %d" $master $count]
}

# METAL FILL
dict for {layer count} [metal_fill] {
  lappend lines [format "%-12s %d fill shapes" $layer $count]
}

# OUTPUTS
# The fill changes no connection, so the netlist must match the input's.
write_db $out/$name.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/$name.def
set types {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)}
set physical {}
foreach library [$database getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
    if {[regexp $types [$master getType]] || ![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$name.v

# PARASITICS WITH FILL
# Sign-off's extraction reads no fill shapes, so for the project's own extraction the fill joins a grounded net.
# Grounded fill gives each wire at least the capacitance that floating fill would.
ground_fill
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$name.spef

lappend lines "" [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set channel [open $out/fill_report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
