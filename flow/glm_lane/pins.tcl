# MACRO EDGES
# Pin stretches follow the macros, which the macro step has placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc macro_boxes {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort -integer -index 1 $boxes
}
set hist_boxes [macro_boxes RM_IHPSG13_2P_512x32_c2_bm_bist]
set table_boxes [macro_boxes RM_IHPSG13_1P_256x32_c2_bm_bist]
# The macro halo of the floorplan, which this stage is not given.
set halo 10.0

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc port_count {patterns} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      # Brackets are a set in string match, so a bus pattern such as app_x[*] gets them escaped.
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

# WEST EDGE, BUILD PORTS
# The build ports enter through the mouth of the histogram channel, which holds the fill logic.
set channel_bottom [expr {[um [lindex $hist_boxes 0 3]] + $halo}]
set channel_top [expr {[um [lindex $hist_boxes 1 1]] - $halo}]
set build_ports {bld_valid bld_tile_end bld_abort bld_ref[*] bld_test[*] bld_min_count[*] bld_max_spread[*]}
set_io_pin_constraint -pin_names $build_ports -region [format "left:%.2f-%.2f" $channel_bottom $channel_top]

# WEST EDGE, BELOW THE HISTOGRAM PAIR
# The other groups stack downwards from the pair's halo, 2 um a pin and 5 um between groups.
set pin_pitch 2.0
set group_gap 5.0
set group_top [expr {[um [lindex $hist_boxes 0 1]] - $halo}]
set west_groups {
  {lut_valid lut_bank[*] lut_addr[*] lut_data[*]}
  {app_valid app_bypass app_pixel[*] app_x[*] app_y[*] app_bank_hi[*] app_bank_lo[*]}
  {clk rst_n scan_en test_mode scan_in[*] scan_out[*] mbist_en mbist_done mbist_fail}
  {crv_valid crv_index[*] crv_point[*] cfg_ready}
}
foreach group $west_groups {
  set group_bottom [expr {$group_top - $pin_pitch * [port_count $group]}]
  set_io_pin_constraint -pin_names $group -region [format "left:%.2f-%.2f" $group_bottom $group_top]
  set group_top [expr {$group_bottom - $group_gap}]
}

# EAST EDGE
# The interpolation sits on the pin edge of the highest bank, so the corrected pixels leave just above the banks.
set output_ports {cor_valid cor_pixel[*]}
set output_bottom [expr {[um [lindex $table_boxes end 3]] + $halo}]
set output_top [expr {$output_bottom + $pin_pitch * [port_count $output_ports]}]
set_io_pin_constraint -pin_names $output_ports -region [format "right:%.2f-%.2f" $output_bottom $output_top]
