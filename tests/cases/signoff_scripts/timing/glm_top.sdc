set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay -clock clk -max 3.0 [get_ports build_in]
set_input_delay -clock clk -min 0.5 [get_ports build_in]
set_output_delay -clock clk -max 3.3 [get_ports corr_out]
set_output_delay -clock clk -min 0.0 [get_ports corr_out]
set_false_path -from [get_ports rst_n]
