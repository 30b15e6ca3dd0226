# Cells by name with master, place and orientation, and signal nets by name with their pins.
proc layout_state {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Legalizes, routes and fills what changed since the state given, inside a session that
# global_route -start_incremental opened, and returns the counts of the change.
proc route_changes {before report} {
  lassign $before cells nets
  set block [ord::get_db_block]

  # LEGALIZE
  # Only new, resized and moved cells may move, so the routed cells keep their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # CHANGED CELLS
  lassign [layout_state] now_cells now_nets
  set counts [dict create added 0 resized 0 moved 0 removed 0 rerouted 0]
  set changed {}
  dict for {name state} $now_cells {
    if {![dict exists $cells $name]} {
      dict incr counts added
    } elseif {[lindex $state 0] ne [lindex [dict get $cells $name] 0]} {
      dict incr counts resized
    } elseif {$state ne [dict get $cells $name]} {
      dict incr counts moved
    } else {
      continue
    }
    lappend changed $name
  }
  dict for {name state} $cells {
    if {![dict exists $now_cells $name]} {
      dict incr counts removed
    }
  }

  # TOUCHED NETS
  # A net is rerouted where its pins changed or where one of its cells changed.
  set touched {}
  dict for {name pins} $now_nets {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $changed {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict set counts rerouted [dict size $touched]

  # ROUTE
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1

  # ANTENNAS
  # Rerouted long nets can break the antenna rules again, so diodes and routing take up to three rounds.
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $report -verbose 1
    incr round
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return $counts
}
