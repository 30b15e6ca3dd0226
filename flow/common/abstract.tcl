# LOAD
# One corner a session: with several loaded, every view would take the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(DESIGN_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_SCRIPT)
if {[info exists ::env(DESIGN_SPEF)]} {
  read_spef $::env(DESIGN_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
set cell [[ord::get_db_block] getName]
write_timing_model -library_name "${cell}_$::env(CORNER)" -cell_name $cell $::env(MODEL_LIB)
