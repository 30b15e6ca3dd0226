# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The ring's TopMetal2 sides are the tap bars along the north and south edges.
# Its TopMetal1 sides are the trunks in the spine and in the east strip.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {14.0 14.0} \
  -spacings {3.0 3.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 3.0 \
  -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 4.0 \
  -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# LANE SUPPLY PINS
# A lane brings its supply up to TopMetal1 pins, which the TopMetal2 straps
# cross. This grid adds only the vias between them.
define_pdn_grid -name lane -macro -cells glm_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
