# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE SUPPLY COLUMNS
# The lane's supply pins are TopMetal1 straps that run north to south at a
# fixed pitch. The top's TopMetal1 stripes are put on the same columns, so
# that the trunks above cover both.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set lane [$block findInst u_lane0]
set lane_x [lindex [$lane getLocation] 0]
set columns {}
foreach mterm [[$lane getMaster] getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend columns [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] < 2} {
  utl::error FLW 130 "no TopMetal1 ground columns found on the lane"
}
set pitch [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
set stripe_width 10.0
set stripe_spacing [expr {$pitch / 2 - $stripe_width}]
set first_centre [expr {double([lindex $columns 0] - [$core xMin]) / $dbu}]
# The grid generator takes a stripe's offset at its centre line.
set offset [expr {fmod($first_centre, $pitch)}]
utl::info FLW 131 [format "TopMetal1 stripes every %.2f um from %.2f um, on the lane's columns" $pitch $offset]

# TOP GRID
# The ring's TopMetal2 sides are the tap bars, 12 um clear of the core on the
# short edges so that the power trunks can drop to TopMetal1 under the inner
# bar. Its TopMetal1 sides run in the spine and in the east strip. The two
# 14 um TopMetal2 bars of an edge run side by side over the die's width, so
# they keep the kit's 5 um space beside a line wider than 5 um over a run of
# more than 50 um (TM2.bR); TopMetal1 has no such rule.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {14.0 14.0} \
  -spacings {5.0 3.0} -core_offsets {2.0 12.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
  -pitch $pitch -offset $offset -extend_to_core_ring
# Stacks from the rails are held to 10 cuts (about 4 um) across, which keeps
# most Metal2 and Metal4 tracks under the stripes free for the buses in the
# spine. Four cuts left 6 mV in the stacks under the band's busiest rows.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}
