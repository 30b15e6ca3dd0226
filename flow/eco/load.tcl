# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
# The port budgets count from the built tree, so the constraints are read as after the tree step.
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# PARASITICS
# One extraction serves both corners, as in the flow's final report.
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
