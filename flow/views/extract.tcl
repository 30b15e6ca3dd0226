read_db $::env(DESIGN_ODB)

# FILL
# The fill joins a grounded net, so that the extraction counts it as the fill's worst case. EXTRACT_FILL=0 takes
# the fill out of the session instead, for the layout without it.
if {![info exists ::env(EXTRACT_FILL)] || $::env(EXTRACT_FILL)} {
  source $::env(PROJECT_DIR)/flow/fill/ground_fill.tcl
  ground_fill
} else {
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(DESIGN_SPEF)
