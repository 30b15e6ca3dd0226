# LANE PIN DIODES
# The lane's abstract carries no antenna areas, so a long top wire into a lane
# input, or out of a lane output into a top gate, is never checked against
# the gates at its far end. Every lane input gets a diode just outside the
# lane next to its pin, and every gate that a lane drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
# The lanes' 10 um halo has no rows.
set clearance [expr {round(11.0 * $dbu)}]

proc add_diode {net x y} {
  upvar block block diode_master diode_master added added
  set diode [odb::dbInst_create $block $diode_master "lane_diode_$added"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr added
}

set added 0
set gates 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }

    # Inputs: a diode on the far side of the halo, level with the pin.
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[$pin_box xMin] - [$lane_box xMin] < [$lane_box xMax] - [$pin_box xMax]} {
        set x [expr {[$lane_box xMin] - $clearance - $diode_width}]
      } else {
        set x [expr {[$lane_box xMax] + $clearance}]
      }
      add_diode $net $x $y
      continue
    }

    # Outputs: a diode beside each top gate on the net.
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $net [expr {$x + [[$inst getMaster] getWidth]}] $y
      incr gates
    }
  }
}
utl::info FLW 150 "[expr {$added - $gates}] diodes at lane inputs, $gates at gates driven by lanes"

global_connect
detailed_placement
