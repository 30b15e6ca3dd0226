read_db $::env(DESIGN_ODB)

# FILL
# The extraction reads no fill shapes, so the fill joins a grounded net first. EXTRACT_FILL=0 leaves it out.
if {![info exists ::env(EXTRACT_FILL)] || $::env(EXTRACT_FILL)} {
  source $::env(PROJECT_DIR)/flow/fill/ground_fill.tcl
  ground_fill
}

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(DESIGN_SPEF)
