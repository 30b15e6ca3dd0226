read_db $::env(DESIGN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
