# PORT DIODES
# The abstract that the top routes against carries no antenna areas, so a long top wire into a lane input is
# never checked against the gates behind it. Every input therefore gets a diode next to its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] - [$core xMin] < [$core xMax] - [$pin_box xMax]} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - [$diode_master getWidth]}]
  }
  set y [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row_height * $row_height}]

  set name [string map {[ _ ] {}} "port_diode_[$bterm getName]"]
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr added
}
puts "port diodes: $added inputs"

global_connect
detailed_placement
