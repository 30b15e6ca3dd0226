# SETTINGS
set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -keep_tap_names

# DESIGN
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_clock_gating -off
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
