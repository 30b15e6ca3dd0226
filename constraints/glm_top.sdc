# MODE
# Sign-off names its mode. The flow gives none and times the functional clock.
set mode func
set signoff_run 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set signoff_run 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set signoff_run 1
}

# CLOCK
set period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that the enable tree is built
# for the functional clock and shift paths get hold repair. Functional use
# holds both low. Shift holds only test_mode, so that scan_en is timed as an
# input of the shift clock. The at-speed launch and capture hold test_mode
# high and scan_en low, and keep the functional port delays.
if {$signoff_run} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
  } elseif {$mode eq "atspeed"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT GROUPS
set build [get_ports {build_*}]
set apply [get_ports {apply_*}]
set control [get_ports {scan_en test_mode scan_in[*]}]
set memory_test_in [get_ports {mbist_en}]
set stream_out [get_ports {corr_*}]
set status_out [get_ports {stat_* scan_out[*]}]
set memory_test_out [get_ports {mbist_done mbist_fail[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  foreach group [list $build $apply $control $memory_test_in] {
    set_input_delay {*}$outside -max 10.0 $group
    set_input_delay {*}$outside -min 0.0 $group
  }
  foreach group [list $stream_out $status_out $memory_test_out] {
    set_output_delay {*}$outside -max 10.0 $group
    set_output_delay {*}$outside -min 0.0 $group
  }
} else {
  set_input_delay {*}$outside -max 3.0 $build
  set_input_delay {*}$outside -min 0.0 $build
  set_input_delay {*}$outside -max 4.2 $apply
  set_input_delay {*}$outside -min 0.0 $apply
  set_input_delay {*}$outside -max 3.0 $control
  set_input_delay {*}$outside -min 0.0 $control
  set_output_delay {*}$outside -max 3.3 $stream_out
  set_output_delay {*}$outside -min 0.0 $stream_out
  set_output_delay {*}$outside -max 3.3 $status_out
  set_output_delay {*}$outside -min 0.0 $status_out
  set_input_delay {*}$outside -max 3.0 $memory_test_in
  set_input_delay {*}$outside -min 0.0 $memory_test_in
  set_output_delay {*}$outside -max 3.3 $memory_test_out
  set_output_delay {*}$outside -min 0.0 $memory_test_out
}

# RESET
# rst_n is asynchronous and only reaches the two synchronizer stages, so it
# gets no input delay. Its release is bounded to one period, and its hold check
# is dropped because the second stage absorbs a late removal.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
