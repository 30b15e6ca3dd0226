read_db $::env(DESIGN_ODB)
write_verilog $::env(DESIGN_NETLIST)
