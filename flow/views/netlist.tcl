read_db $::env(DESIGN_ODB)

# Fill and decap cells have no signal pin, so only the netlist with supplies holds them.
if {$::env(NETLIST_SUPPLIES)} {
  write_verilog -include_pwr_gnd $::env(DESIGN_NETLIST)
} else {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(DESIGN_NETLIST)
}
