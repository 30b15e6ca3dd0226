read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set out [open $::env(DESIGN_DUMP) w]
set micron [$block getDbUnitsPerMicron]

# OUTLINE
set die [$block getDieArea]
puts $out [join [list die [$block getName] \
  {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]] \t]

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $net_name] \t]
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  puts $out [join [list inst [$inst getName] [$master getName] $signal_pins] \t]
}

# NETS
foreach net [$block getNets] {
  set wired [expr {[$net getWire] ne "NULL"}]
  puts $out [join [list net [$net getName] [$net getSigType] $wired [$net isSpecial]] \t]
  foreach iterm [$net getITerms] {
    puts $out [join [list pin [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]] \t]
  }
}
close $out
