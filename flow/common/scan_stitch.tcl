# SCAN STITCH
# Chains are cut from the placed scan flops by location: bands from south to north, each walked as a
# serpentine of 20 um strips. Chain i runs from scan_in[i] to scan_out[i] unless SCAN_IN_PORTS and
# SCAN_OUT_PORTS name the ports. With SCAN_LANE_CHAINS, the chains that pass through the lanes are
# lengthened with this level's flops, so that every chain comes out about as long as the mean.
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

# LANE CHAINS
# The lane's own stitch wrote its chain lengths. Each lane chain is followed to the top ports that
# it joins, through the port buffers and the repeaters that timing-driven placement keeps.
proc buffered_port {net forward} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output X
      } elseif {[string match sg13g2_inv_* $master]} {
        set output Y
      } else {
        continue
      }
      if {$forward && [$iterm isInputSignal]} {
        set next [[$cell findITerm $output] getNet]
      } elseif {!$forward && [$iterm isOutputSignal]} {
        set next [[$cell findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set lane_chains {}
if {[info exists ::env(SCAN_LANE_CHAINS)]} {
  set chain_file $::env(SCAN_LANE_CHAINS)
  if {![file readable $chain_file]} {
    error "scan stitch: no lane chain file $chain_file, run the lane's placement first"
  }
  set design ""
  set listed {}
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
      design {set design [lindex $line 1]}
      chain {lappend listed [lrange $line 1 3]}
    }
  }
  close $handle

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design} {
      continue
    }
    foreach entry $listed {
      lassign $entry in_pin out_pin length
      set out_iterm [$inst findITerm $out_pin]
      set in_port [buffered_port [[$inst findITerm $in_pin] getNet] 0]
      set out_port [buffered_port [$out_iterm getNet] 1]
      if {$in_port eq "" || $out_port eq ""} {
        error "scan stitch: [$inst getName] $in_pin or $out_pin reaches no port"
      }
      lappend lane_chains [list $in_port $out_port $inst $out_iterm $length]
    }
  }
  if {[llength $lane_chains] == 0} {
    error "scan stitch: $chain_file names $design, which has no instance here"
  }
  set lane_chains [lsort -dictionary -index 0 $lane_chains]
}

# CHAIN LENGTHS
# Every chain is filled up to one common length: a lane chain by a segment of the difference, this
# level's chains from nothing. The flops left over at that length are taken off the last chains.
set bases {}
foreach entry $lane_chains {
  lappend bases [lindex $entry 4]
}
foreach port $inputs {
  lappend bases 0
}

proc fill_to {bases length} {
  set sum 0
  foreach base $bases {
    incr sum [expr {max(0, $length - $base)}]
  }
  return $sum
}
set count [llength $bases]
set length 0
while {[fill_to $bases $length] < $total} {
  incr length
}
set fills {}
foreach base $bases {
  lappend fills [expr {max(0, $length - $base)}]
}
set excess [expr {[fill_to $bases $length] - $total}]
for {set index [expr {$count - 1}]} {$excess > 0} {incr index -1} {
  if {[lindex $fills $index] > 0} {
    lset fills $index [expr {[lindex $fills $index] - 1}]
    incr excess -1
  }
}
foreach fill [lrange $fills [llength $lane_chains] end] port $inputs {
  if {$fill == 0} {
    error "scan stitch: no flops left for the chain from $port"
  }
}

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

proc pin_distance {flop x y} {
  expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}
}

# LANE SEGMENTS
# A segment takes the free flops nearest to its lane's scan output pin and is walked from its end
# nearest that pin. The pin then drives the segment, and the segment's last flop drives what the pin
# drove before, the buffer of the top's scan output.
set report {}
foreach entry $lane_chains fill [lrange $fills 0 [expr {[llength $lane_chains] - 1}]] {
  lassign $entry in_port out_port inst out_iterm lane_length
  set box [$out_iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  if {$fill > 0} {
    set ranked {}
    foreach flop $flops {
      lappend ranked [list {*}$flop [pin_distance $flop $pin_x $pin_y]]
    }
    set ranked [lsort -integer -index 3 $ranked]
    set order [serpentine [lrange $ranked 0 [expr {$fill - 1}]] $strip]
    set flops {}
    foreach flop [lrange $ranked $fill end] {
      lappend flops [lrange $flop 0 2]
    }
    if {[pin_distance [lindex $order end] $pin_x $pin_y] < [pin_distance [lindex $order 0] $pin_x $pin_y]} {
      set order [lreverse $order]
    }

    set net [$out_iterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ne [$inst getName]} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    set previous $net
    foreach flop $order {
      set flop_inst [lindex $flop 0]
      [$flop_inst findITerm SCD] connect $previous
      set previous [output_net [$flop_inst findITerm Q]]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $previous
    }
  }
  dict set report $in_port [list [expr {$lane_length + $fill}] $in_port $out_port \
    ", $lane_length in [$inst getName] and $fill here"]
}

# OWN CHAINS
set flops [lsort -integer -index 2 $flops]
set start 0
foreach in_name $inputs out_name $outputs fill [lrange $fills [llength $lane_chains] end] {
  set band [lrange $flops $start [expr {$start + $fill - 1}]]
  incr start $fill
  set order [serpentine $band $strip]

  set in_port [$block findBTerm $in_name]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_port connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
  }

  # The RTL ties the scan output low: drop that driver and hand the port to the last flop.
  set out_port [$block findBTerm $out_name]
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
  dict set report $in_name [list [llength $order] $in_name $out_name ""]
}

# CHAIN LENGTHS IN THE LOG AND IN A FILE
# The file beside the stage's results tells a level above how long each chain is.
set lengths {}
set lines [list "# Scan chains of [$block getName], from the scan stitch" \
  "design [$block getName]"]
set index 0
foreach key [lsort -dictionary [dict keys $report]] {
  lassign [dict get $report $key] chain_length in_name out_name detail
  puts "scan chain $index: $chain_length flops, $in_name to $out_name$detail"
  incr index
  lappend lengths $chain_length
  lappend lines "chain $in_name $out_name $chain_length"
}
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts [format "scan chains: %d, longest %d flops, mean %.1f" [llength $lengths] $longest $mean]

# A lane chain longer than the mean gets no segment and cannot be shortened from here.
if {$longest > 1.05 * $mean} {
  utl::warn FLW 161 [format "the longest scan chain is %.1f%% over the mean" [expr {100.0 * $longest / $mean - 100}]]
}
if {[info exists ::env(RESULTS_DIR)]} {
  set handle [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
  puts $handle [join $lines "\n"]
  close $handle
}
