set started [clock milliseconds]
set scripts [file dirname [file normalize [info script]]]
set out $::env(FILL_DIR)
source $scripts/ground_fill.tcl
read_db $::env(FILL_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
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
# The rules take the kit's fill sizes and spacings, with the level's own spacing to other metal. Layers left
# out of FILL_LAYERS belong to the level above.
# Fill keeps 1.5 um inside the die edge, so that the chip's own shapes along the outline stay clear of it.
# Fill on the SRAMs' own metals stays off their footprint, since their LEF obstructions leave gaps.
density_fill -rules $::env(FILL_CONFIG)
set margin [ord::microns_to_dbu 1.5]
set inner [odb::Rect]
$inner init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macro_boxes [[$inst getBBox] getBox]
  }
}
set macro_layers {Metal1 Metal2 Metal3 Metal4}
set counts [dict create]
set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  set drop [expr {$layer ni $::env(FILL_LAYERS) || ![$inner contains $box]}]
  if {!$drop && $layer in $macro_layers} {
    foreach macro $macro_boxes {
      if {[$macro overlaps $box]} {
        set drop 1
        break
      }
    }
  }
  if {$drop} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    dict incr counts $layer
  }
}
dict for {layer count} $counts {
  lappend lines [format "%-12s %d fill shapes" $layer $count]
}
lappend lines [format "%-12s %d fill shapes" removed $removed]

# OUTPUTS
# The fill changes no connection, so the netlist must match the input's.
write_db $out/8_fill.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/8_fill.def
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
write_verilog -remove_cells $physical $out/8_fill.v

# PARASITICS WITH FILL
# Sign-off's extraction reads no fill shapes, so for the project's own extraction the fill joins a grounded net.
# Grounded fill gives each wire at least the capacitance that floating fill would.
ground_fill
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/8_fill.spef

lappend lines "" [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set channel [open $out/fill_report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
