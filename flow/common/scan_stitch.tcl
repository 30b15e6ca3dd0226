# SCAN STITCH
# Chains are cut from the placed scan flops by location: bands from south to north, each walked as a
# serpentine of 20 um strips. Chain i runs from scan_in[i] to scan_out[i] unless SCAN_IN_PORTS and
# SCAN_OUT_PORTS name the ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {20 * $dbu}]

proc port_list {variable pattern} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set inputs [port_list SCAN_IN_PORTS {scan_in\[*\]}]
set outputs [port_list SCAN_OUT_PORTS {scan_out\[*\]}]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "scan stitch: ports $inputs and $outputs do not pair"
}

# COLLECT FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan stitch: $total flops for $chains chains"
}

# ORDER BY LOCATION
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {($total + $chains - 1) / $chains}]

proc serpentine {band strip} {
  set rows {}
  foreach flop $band {
    dict lappend rows [expr {[lindex $flop 2] / $strip}] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [serpentine $band $strip]

  set in_port [$block findBTerm [lindex $inputs $chain]]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [lindex $inputs $chain]]
    $in_port connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
  }

  # The RTL ties the scan output low: drop that driver and hand the port to the last flop.
  set out_port [$block findBTerm [lindex $outputs $chain]]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    $out_port disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan chain $chain: [llength $order] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
}
