read_db $::env(DESIGN_ODB)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(DESIGN_SPEF)
