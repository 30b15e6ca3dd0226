# WEST EDGE
# The top reaches every lane over its west spine, so all but the corrected pixels enter here. The histogram pair
# covers the edge from 525 um up, so the build ports enter through the mouth of its channel and the rest sit below it.
set_io_pin_constraint -pin_names {bld_valid bld_tile_end bld_abort bld_ref[*] bld_test[*] bld_min_count[*] bld_max_spread[*]} -region left:752-838
set_io_pin_constraint -pin_names {lut_valid lut_bank[*] lut_addr[*] lut_data[*]} -region left:458-513
set_io_pin_constraint -pin_names {app_valid app_bypass app_pixel[*] app_x[*] app_y[*] app_bank_hi[*] app_bank_lo[*]} -region left:408-453
set_io_pin_constraint -pin_names {clk rst_n scan_en test_mode scan_in[*] scan_out[*]} -region left:378-403
set_io_pin_constraint -pin_names {crv_valid crv_index[*] crv_point[*] cfg_ready} -region left:308-373

# EAST EDGE
set_io_pin_constraint -pin_names {cor_valid cor_pixel[*]} -region right:200-300
