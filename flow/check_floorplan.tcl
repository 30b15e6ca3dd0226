# TARGETS BY LEVEL
# Sides name the die edge a port group must touch. A band limits a side to
# the stretch between two macros (the top's ports sit beside its band).
# Utilization is cells and macros over the core, with room below and above
# the aim for a floorplan and for a placement with its repair buffers.
set targets {
  glm_top {
    sides {west {build_* apply_* clk rst_n scan_en test_mode scan_in* mbist_en} east {corr_* stat_* scan_out* mbist_done mbist_fail*}}
    side_band {u_lane1 u_lane2}
    halo 10.0
    macros {glm_lane 4}
    lanes {u_lane0 u_lane1 u_lane2 u_lane3}
    channel_most 40.0
    band_least 470.0
    spine_least 125.0
    aspect {3.8 4.2}
    die_area_most 7000000
    strip_least 40.0
    facing {glm_lane {west {bld_* app_*} east {cor_*}}}
    chains 20
    chains_per_lane 4
    signal_top TopMetal2
    supply_layer TopMetal2
    taps {north 3 south 2}
  }
  glm_lane {
    sides {west {bld_* app_*} east {cor_*}}
    halo 10.0
    macros {RM_IHPSG13_2P_512x32_c2_bm_bist 2 RM_IHPSG13_1P_256x32_c2_bm_bist 3}
    utilization {53.0 3.0 10.0}
    die_area_most 1360000
    channel_depth 20.0
    pairs {RM_IHPSG13_2P_512x32_c2_bm_bist 1 RM_IHPSG13_1P_256x32_c2_bm_bist 1}
    south_facing {RM_IHPSG13_1P_256x32_c2_bm_bist 1}
    chains 4
    signal_top Metal5
    supply_layer TopMetal1
  }
}

# REPORTING
set passed 0
set failed 0
set skipped [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : {}}]

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc skip {name} {
  if {$name in $::skipped} {
    puts [format "SKIP  %s" $name]
    return 1
  }
  return 0
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Side of a box's edge nearest to the centre of the given shapes.
proc facing_side {outline shapes} {
  lassign $outline left bottom right top
  set x 0.0
  set y 0.0
  foreach shape $shapes {
    lassign $shape shape_left shape_bottom shape_right shape_top
    set x [expr {$x + ($shape_left + $shape_right) / 2.0}]
    set y [expr {$y + ($shape_bottom + $shape_top) / 2.0}]
  }
  set x [expr {$x / [llength $shapes]}]
  set y [expr {$y / [llength $shapes]}]
  set gaps [list west [expr {$x - $left}] east [expr {$right - $x}] \
    south [expr {$y - $bottom}] north [expr {$top - $y}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $side
      set best_gap $gap
    }
  }
  return $best
}

proc corners {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc box_of {object} {
  corners [$object getBBox]
}

proc overlaps {first second} {
  lassign $first a_left a_bottom a_right a_top
  lassign $second b_left b_bottom b_right b_top
  expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

# DESIGN
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  puts "no targets for level $level"
  exit 2
}
set target [dict get $targets $level]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top

# Demonstration of a failing input: move one port to the middle of the
# opposite edge before anything is checked.
if {[info exists ::env(CHECK_MOVE_PIN)] && $::env(CHECK_MOVE_PIN) ne ""} {
  set name $::env(CHECK_MOVE_PIN)
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {[$box xMin] == $die_left ? $die_right : $die_left}]
  set y [expr {($die_bottom + $die_top) / 2}]
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] \
    -location [list [um $x] [um $y]] -pin_size [list [um [$box getDX]] [um [$box getDY]]] \
    -force_to_die_boundary
  puts "moved $name to ([um $x], [um $y])"
}

# Demonstration of a failing outline: the die is redrawn at the given size.
if {[info exists ::env(CHECK_DIE_SIZE)] && $::env(CHECK_DIE_SIZE) ne ""} {
  lassign $::env(CHECK_DIE_SIZE) width height
  $block setDieArea [odb::new_Rect $die_left $die_bottom [expr {$die_left + round($width * $dbu)}] [expr {$die_bottom + round($height * $dbu)}]]
  set die [corners [$block getDieArea]]
  lassign $die die_left die_bottom die_right die_top
  puts "die redrawn at $width by $height um"
}

puts "floorplan check of $level in $::env(CHECK_DEF)"

# OUTLINE
# Height over width for the top, and the die area goal of each level.
if {![skip outline]} {
  set width [um [expr {$die_right - $die_left}]]
  set height [um [expr {$die_top - $die_bottom}]]
  set area [expr {$width * $height}]
  set problems {}
  if {[dict exists $target aspect]} {
    lassign [dict get $target aspect] least most
    set ratio [expr {$height / $width}]
    if {$ratio < $least || $ratio > $most} {
      lappend problems [format "height over width %.3f, not %.1f to %.1f" $ratio $least $most]
    }
  }
  if {$area > [dict get $target die_area_most]} {
    lappend problems [format "die area %.0f um2 over %.0f" $area [dict get $target die_area_most]]
  }
  report outline [expr {![llength $problems]}] [format "%.2f by %.2f um, 1:%.2f, %.0f um2%s" $width $height \
    [expr {$height / $width}] $area [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![skip macros]} {
  set problems {}
  dict for {master_name count} [dict get $target macros] {
    set found [llength [lsearch -all -inline [lmap inst $macros { [$inst getMaster] getName }] $master_name]]
    if {$found != $count} {
      lappend problems "$found of $master_name, not $count"
    }
  }
  foreach inst $macros {
    set outline [box_of $inst]
    if {![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] not placed"
    }
    lassign $outline left bottom right top
    lassign $core core_left core_bottom core_right core_top
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
      lappend problems "[$inst getName] outside the core"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $outline [box_of $other]]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  report macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "[llength $macros] macros inside the core, none overlapping"}]
}

# KEEP-OUTS
if {![skip halo]} {
  set halo [expr {round([dict get $target halo] * $dbu)}]
  set flow_halo [expr {[info exists ::env(MACRO_PLACE_HALO)] ? [lindex $::env(MACRO_PLACE_HALO) 0] : ""}]
  set intruders {}
  set zones [lmap inst $macros {
    lassign [box_of $inst] left bottom right top
    list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]
  }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match *PLACED* [$inst getPlacementStatus]]} {
      continue
    }
    set outline [box_of $inst]
    foreach zone $zones macro $macros {
      if {[overlaps $outline $zone]} {
        lappend intruders "[$inst getName] near [$macro getName]"
      }
    }
  }
  set ok [expr {![llength $intruders] && ($flow_halo eq "" || $flow_halo >= [dict get $target halo])}]
  report halo $ok [format "%d cells within %.1f um of a macro (flow halo %s)%s" \
    [llength $intruders] [dict get $target halo] $flow_halo \
    [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]
}

# UTILIZATION
if {![skip utilization]} {
  lassign $core core_left core_bottom core_right core_top
  set core_area [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] aim below above
    set value [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set ok [expr {$value >= $aim - $below && $value <= $aim + $above}]
    if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
      set ok [expr {$ok && $::env(CORE_UTILIZATION) == $aim}]
    }
    report utilization $ok [format "%.1f %% of the core (aim %.0f %%, flow %s)" $value $aim \
      [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : "-"}]]
  } else {
    set halo_um [dict get $target halo]
    set free_area [expr {$core_area - $macro_area}]
    foreach inst $macros {
      lassign [box_of $inst] left bottom right top
      set ring [expr {2 * $halo_um * ([um [expr {$right - $left}]] + [um [expr {$top - $bottom}]]) + 4 * $halo_um * $halo_um}]
      set free_area [expr {$free_area - $ring}]
    }
    set value [expr {100.0 * $cell_area / $free_area}]
    set density [expr {[info exists ::env(PLACE_DENSITY)] ? 100.0 * $::env(PLACE_DENSITY) : 60.0}]
    report utilization [expr {$value <= $density}] \
      [format "cells fill %.1f %% of the %.0f um2 outside the macros (density %.0f %%)" $value $free_area $density]
  }
}

# LANE STACK
if {[dict exists $target lanes] && ![skip stack]} {
  set boxes [lmap name [dict get $target lanes] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report stack 0 "$name missing"
      continue
    }
    lmap value [box_of $inst] { um $value }
  }]
  set problems {}
  if {[llength $boxes] == 4} {
    lassign $boxes lane0 lane1 lane2 lane3
    set channel_north [expr {[lindex $lane0 1] - [lindex $lane1 3]}]
    set band [expr {[lindex $lane1 1] - [lindex $lane2 3]}]
    set channel_south [expr {[lindex $lane2 1] - [lindex $lane3 3]}]
    set spine [expr {[lindex $lane0 0] - [um $die_left]}]
    set strip [expr {[um $die_right] - [lindex $lane0 2]}]
    foreach box $boxes {
      if {[lindex $box 0] != [lindex $lane0 0]} {
        lappend problems "lanes not aligned in x"
      }
    }
    if {$channel_north < 0 || $channel_north > [dict get $target channel_most]} {
      lappend problems [format "channel 0/1 %.2f um" $channel_north]
    }
    if {$channel_south < 0 || $channel_south > [dict get $target channel_most]} {
      lappend problems [format "channel 2/3 %.2f um" $channel_south]
    }
    if {$band < [dict get $target band_least]} {
      lappend problems [format "band %.2f um" $band]
    }
    if {$spine < [dict get $target spine_least]} {
      lappend problems [format "spine %.2f um" $spine]
    }
    if {$strip < [dict get $target strip_least]} {
      lappend problems [format "strip %.2f um" $strip]
    }
    report stack [expr {![llength $problems]}] [format "%s (channels %.2f and %.2f, band %.2f, spine %.2f, strip %.2f um)" \
      [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "lanes 0 to 3 north to south"}] \
      $channel_north $channel_south $band $spine $strip]
  } else {
    report stack 0 "[llength $boxes] lanes found"
  }
}

# PORT SIDES
if {![skip pins]} {
  set band_low [um $die_bottom]
  set band_high [um $die_top]
  if {[dict exists $target side_band]} {
    lassign [dict get $target side_band] upper lower
    set band_low [um [lindex [box_of [$block findInst $lower]] 3]]
    set band_high [um [lindex [box_of [$block findInst $upper]] 1]]
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict for {side patterns} [dict get $target sides] {
      if {![matches $name $patterns]} {
        continue
      }
      incr count
      set boxes {}
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $boxes]} {
        lappend wrong "$name unplaced"
        continue
      }
      foreach box $boxes {
        lassign $box left bottom right top
        switch $side {
          west { set on_side [expr {$left == $die_left}] }
          east { set on_side [expr {$right == $die_right}] }
          north { set on_side [expr {$top == $die_top}] }
          south { set on_side [expr {$bottom == $die_bottom}] }
        }
        set centre [um [expr {($bottom + $top) / 2}]]
        if {!$on_side || $centre < $band_low || $centre > $band_high} {
          lappend wrong [format "%s at (%.2f, %.2f)" $name [um $left] $centre]
        }
      }
    }
  }
  report pins [expr {![llength $wrong] && $count}] [format "%d ports checked, %d off their side or band (%.1f to %.1f um)%s" \
    $count [llength $wrong] $band_low $band_high [expr {[llength $wrong] ? ": [join [lrange $wrong 0 3] {, }]" : ""}]]
}

# MACRO ORIENTATION
# The edge that carries a macro's signal pins must face free core area.
proc pin_shapes {inst patterns} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$patterns ne "" && ![matches [$mterm getName] $patterns]} {
      continue
    }
    lappend shapes [box_of $iterm]
  }
  return $shapes
}

if {![skip orientation]} {
  set problems {}
  set sides {}
  if {[dict exists $target facing]} {
    foreach inst $macros {
      set master_name [[$inst getMaster] getName]
      if {![dict exists $target facing $master_name]} {
        continue
      }
      dict for {side patterns} [dict get $target facing $master_name] {
        set shapes [pin_shapes $inst $patterns]
        set found [expr {[llength $shapes] ? [facing_side [box_of $inst] $shapes] : "none"}]
        lappend sides "[$inst getName] $patterns $found"
        if {$found ne $side} {
          lappend problems "[$inst getName] $patterns face $found"
        }
      }
    }
  } else {
    set depth [expr {round([dict get $target channel_depth] * $dbu)}]
    set facing {}
    foreach inst $macros {
      set outline [box_of $inst]
      set side [facing_side $outline [pin_shapes $inst ""]]
      dict set facing $inst $side
      lappend sides "[$inst getName] $side"
      lassign $outline left bottom right top
      switch $side {
        north { set front [list $left $top $right [expr {$top + $depth}]] }
        south { set front [list $left [expr {$bottom - $depth}] $right $bottom] }
        east { set front [list $right $bottom [expr {$right + $depth}] $top] }
        west { set front [list [expr {$left - $depth}] $bottom $left $top] }
      }
      lassign $front front_left front_bottom front_right front_top
      lassign $core core_left core_bottom core_right core_top
      if {$front_left < $core_left || $front_bottom < $core_bottom || $front_right > $core_right || $front_top > $core_top} {
        lappend problems "[$inst getName] faces the core edge"
      }
      foreach other $macros {
        if {$other ne $inst && [overlaps $front [box_of $other]]} {
          lappend problems "[$inst getName] faces [$other getName]"
        }
      }
    }

    # Pairs face each other across one channel.
    dict for {master_name least} [dict get $target pairs] {
      set pairs 0
      set group [lmap inst $macros { if {[[$inst getMaster] getName] ne $master_name} continue; set inst }]
      foreach first $group {
        foreach second $group {
          lassign [box_of $first] left bottom right top
          lassign [box_of $second] other_left other_bottom other_right other_top
          set pair_sides "[dict get $facing $first] [dict get $facing $second]"
          if {$pair_sides eq "south north" && $other_top <= $bottom && $left < $other_right && $other_left < $right} {
            incr pairs
          }
          if {$pair_sides eq "east west" && $right <= $other_left && $bottom < $other_top && $other_bottom < $top} {
            incr pairs
          }
        }
      }
      if {$pairs < $least} {
        lappend problems "$pairs facing pairs of $master_name"
      }
    }
    if {[dict exists $target south_facing]} {
      dict for {master_name least} [dict get $target south_facing] {
        set south 0
        foreach inst $macros {
          if {[[$inst getMaster] getName] eq $master_name && [dict get $facing $inst] eq "south"} {
            incr south
          }
        }
        if {$south < $least} {
          lappend problems "$south of $master_name face south"
        }
      }
    }
  }
  report orientation [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : [join $sides ", "]}]
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers, scan flops (SCD
# to Q) and lanes (scan_in to scan_out of the same index) to a scan_out port.
proc chain_steps {net} {
  set steps {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend steps [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend steps [list block $inst $index]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $steps
}

proc output_net {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {![skip scan]} {
  set chain_count [dict get $target chains]
  set problems {}
  set on_chain [dict create]
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL"} {
      lappend problems "no port scan_in\[$index\]"
      continue
    }
    set net [$start getNet]
    set flops 0
    set blocks {}
    set last ""
    set end ""
    while {$end eq ""} {
      set steps [chain_steps $net]
      if {[llength $steps] != 1} {
        set end "broken after [expr {$last eq {} ? "scan_in\[$index\]" : [$last getName]}] ([llength $steps] next steps)"
        break
      }
      lassign [lindex $steps 0] kind object block_index
      switch $kind {
        port {
          set end $object
        }
        flop {
          if {[dict exists $on_chain $object]} {
            set end "loop at [$object getName]"
            break
          }
          dict set on_chain $object 1
          incr flops
          set last $object
          set net [output_net $object Q]
        }
        block {
          lappend blocks [$object getName]
          set last ""
          set net [output_net $object "scan_out\[$block_index\]"]
        }
      }
    }
    lappend lengths $flops
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at $end"
    }
    if {$last ne "" && [string match -nocase *reset_sync*first_stage* [$last getName]]} {
      lappend problems "chain $index ends on [$last getName]"
    }
    if {[dict exists $target chains_per_lane]} {
      set per_lane [dict get $target chains_per_lane]
      set lane_count [llength [dict get $target lanes]]
      if {$index < $per_lane * $lane_count} {
        set lane [lindex [dict get $target lanes] [expr {$index / $per_lane}]]
        if {$blocks ne [list $lane]} {
          lappend problems "chain $index passes [expr {[llength $blocks] ? $blocks : {no lane}}], not $lane"
        }
      } elseif {[llength $blocks] || !$flops} {
        lappend problems "chain $index has $flops own flops and lanes {$blocks}"
      }
    } elseif {!$flops} {
      lappend problems "chain $index has no flops"
    }
  }

  # Every flop with a scan input must be on a chain, and no plain flop is left
  # but those that the flow keeps out of the chains on purpose.
  set kept_patterns {}
  if {[info exists ::env(SCAN_SKIP_INSTANCES)]} {
    set kept_patterns $::env(SCAN_SKIP_INSTANCES)
  }
  proc kept_out {name} {
    upvar #0 kept_patterns patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  set loose 0
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name] && ![dict exists $on_chain $inst]} {
      incr loose
    }
    if {[string match sg13g2_df* $master_name] && ![kept_out [$inst getName]]} {
      incr plain
    }
  }
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }
  if {$plain} {
    lappend problems "$plain flops without scan"
  }
  report scan [expr {![llength $problems]}] [format "%d chains, %d flops on them (%s per chain)%s" \
    $chain_count [dict size $on_chain] [join [lsort -integer -unique $lengths] " "] \
    [expr {[llength $problems] ? ": [join [lrange $problems 0 5] {; }]" : ""}]]
}

# ROUTING LAYERS
proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

if {![skip layers]} {
  set limit [dict get $target signal_top]
  set problems {}
  if {[info exists ::env(MAX_ROUTING_LAYER)] && [layer_number $::env(MAX_ROUTING_LAYER)] > [layer_number $limit]} {
    lappend problems "flow routes up to $::env(MAX_ROUTING_LAYER)"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [layer_number $limit]} {
          lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  # Routed signal wires, read from the DEF's NETS section.
  set file [open $::env(CHECK_DEF)]
  set section ""
  set wire_layers {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS|END)\s} $line -> word]} {
      set section [expr {$word eq "NETS" ? "nets" : ""}]
      continue
    }
    if {$section eq "nets"} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
        dict set wire_layers $layer 1
      }
    }
  }
  close $file
  foreach layer [dict keys $wire_layers] {
    if {[layer_number $layer] > [layer_number $limit]} {
      lappend problems "signal wires on $layer"
    }
  }

  # Supply pins on their own layer, and the top's taps on the short edges.
  set supply_layer [dict get $target supply_layer]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      lappend problems "no $net_name pin"
      continue
    }
    set north 0
    set south 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend problems "$net_name pin on [[$box getTechLayer] getName]"
        }
        if {[$box yMin] > ($die_bottom + $die_top) / 2} {
          incr north
        } else {
          incr south
        }
      }
    }
    if {[dict exists $target taps]} {
      set want [dict get $target taps]
      if {$north != [dict get $want north] || $south != [dict get $want south]} {
        lappend problems "$net_name has $north north and $south south taps"
      }
    }
  }
  report layers [expr {![llength $problems]}] [format "signals up to %s, supply pins on %s%s" $limit $supply_layer \
    [expr {[llength $problems] ? ": [join [lrange $problems 0 5] {; }]" : ""}]]
}

# RESULT
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
