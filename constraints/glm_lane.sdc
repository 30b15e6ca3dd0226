# MODE
# Sign-off names its mode. The flow gives none and times the functional clock.
set lane_mode func
set signoff_run 0
if {[info exists ::SIGNOFF_MODE]} {
  set lane_mode $::SIGNOFF_MODE
  set signoff_run 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
  set signoff_run 1
}

# CLOCK
if {$lane_mode eq "shift"} {
  set clock_period 40.0
  set port_budget 10.0
} else {
  set clock_period 8.333
  set port_budget 5.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE PINS
# The flow leaves scan_en and test_mode free, so that the enable tree is built for the functional clock and
# shift paths get hold repair. Functional use holds both low. Shift holds only test_mode, so that scan_en is
# timed as an input of the shift clock. The at-speed launch and capture hold test_mode high and scan_en low.
if {$signoff_run} {
  if {$lane_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
  } elseif {$lane_mode eq "atspeed"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set lane_inputs [get_ports {rst_n bld_* app_* lut_* mbist_en scan_en test_mode scan_in[*]}]
set lane_outputs [all_outputs]
set_load 0.020 $lane_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $lane_inputs

# PORT BUDGETS
# Both ends of every lane port are registers, so the budget is the project's own split of the period with the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max $port_budget $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
