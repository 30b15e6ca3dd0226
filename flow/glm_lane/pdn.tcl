# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal1 straps are the lane's supply pins, and the top's TopMetal2 straps land on them.
# Metal5 straps stay over the memories: across the rows they blocked the stacked vias from the rails.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories' supply pins run upright on Metal4, so Metal5 straps across them pick them up.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.6 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
