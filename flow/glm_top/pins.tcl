# PIN ORDER
# Each list runs from north to south. Bits of lanes 0 and 1 are north of the
# band, bits of lanes 2 and 3 south of it, so each bus turns straight into the
# spine or the east strip towards its lane.
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat \
  [bus_bits build_tdata 0 31] \
  [bus_bits apply_tdata 0 15] \
  build_tvalid [bus_bits build_tuser 0 1] build_tlast \
  apply_tvalid apply_tuser apply_tlast \
  clk rst_n scan_en test_mode mbist_en \
  [bus_bits scan_in 0 19] \
  [bus_bits build_tdata 32 63] \
  [bus_bits apply_tdata 16 31]]

set east_pins [concat \
  [bus_bits corr_tdata 0 19] \
  corr_tvalid corr_tuser corr_tlast \
  stat_ready [bus_bits stat_error 0 3] \
  mbist_done [bus_bits mbist_fail 0 3] \
  [bus_bits scan_out 0 19] \
  [bus_bits corr_tdata 20 39]]

# GEOMETRY
# Four Metal3 tracks between pins. Both columns are centred on the die's
# mid-height, which is the middle of the band.
set pin_layer Metal3
set track_pitch 0.42
set pin_pitch [expr {4 * $track_pitch}]
set pin_size {1.0 0.2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# PLACEMENT
foreach {side x pins} [list west $west_x $west_pins east $east_x $east_pins] {
  set y [expr {$middle + ([llength $pins] - 1) * $pin_pitch / 2}]
  set y [expr {round($y / $track_pitch) * $track_pitch}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  utl::info FLW 110 "[llength $pins] pins on the $side edge"
}

# Every signal port must be in one of the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::warn FLW 111 "[$bterm getName] has no place in the pin order"
  }
}
