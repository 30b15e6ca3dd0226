# CHECKS
# Endpoints under the aimed slack, as {endpoint slack}, worst first.
proc misses {side corner aim} {
  set found {}
  set ends [find_timing_paths -path_delay $side -corner $corner -slack_max $aim -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $aim} {
      lappend found [list [get_full_name [get_property $end endpoint]] [format %.3f $slack]]
    }
  }
  return $found
}

# Pins over a limit at the slow corner, as {pin slack}.
proc over_limit {kind} {
  with_output_to_variable text {
    report_check_types -$kind -violators -corner slow -digits 3 -no_line_splits
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend found [list $pin $slack]
    }
  }
  return $found
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Worst slacks, the misses found and the counts of the layout checks. A miss is a slack under the aim.
proc check {drc_report {setup_aim 0} {hold_aim 0}} {
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks "setup slack $corner (ns)" [format %.3f [worst_slack -max -corner $corner]]
    dict set slacks "hold slack $corner (ns)" [format %.3f [worst_slack -min -corner $corner]]
  }
  set found [dict create \
    "setup misses slow" [misses max slow $setup_aim] \
    "hold misses slow" [misses min slow $hold_aim] \
    "hold misses fast" [misses min fast $hold_aim] \
    "slew violations slow" [over_limit max_slew] \
    "capacitance violations slow" [over_limit max_capacitance] \
    "fanout violations" [over_limit max_fanout]]
  drt::check_drc -output_file $drc_report
  set channel [open $drc_report]
  set router [regexp -all -line {^violation type} [read $channel]]
  close $channel
  set layout [dict create "router violations" $router "antenna violations" [check_antennas] \
    "unrouted nets" [unrouted_nets]]
  return [list $slacks $found $layout]
}

proc physical_masters {} {
  set types {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)}
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
      if {[regexp $types [$master getType]] || ([get_lib_cells -quiet */$name] eq "" && ![llength $signals])} {
        lappend names $name
      }
    }
  }
  return $names
}


# Writes the stage's report from its header lines, the checks before and after repair, the round count and the
# counts of the change, prints it, and returns the number of misses and layout faults left.
proc write_report {path lines before after rounds counts started} {
  lappend lines "" [format "%-30s %10s %10s" figure before after]
  foreach part {0 1 2} {
    dict for {label value} [lindex $before $part] {
      set later [dict get [lindex $after $part] $label]
      if {$part == 1} {
        set value [llength $value]
        set later [llength $later]
      }
      lappend lines [format "%-30s %10s %10s" $label $value $later]
    }
  }
  lappend lines "" [format "repair rounds %d: cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
    $rounds {*}[dict values $counts]]

  foreach {title result} [list "Found before repair" $before "Left after repair" $after] {
    set listed [dict filter [lindex $result 1] script {kind items} { llength $items }]
    if {![dict size $listed]} continue
    lappend lines "" "$title:"
    dict for {kind items} $listed {
      foreach item [lrange $items 0 49] {
        lappend lines [format "  %-28s %-60s %s" $kind {*}$item]
      }
      if {[llength $items] > 50} {
        lappend lines "  $kind: [expr {[llength $items] - 50}] more"
      }
    }
  }

  set left [expr {[llength [concat {*}[dict values [lindex $after 1]]]] + \
    [tcl::mathop::+ {*}[dict values [lindex $after 2]]]}]
  if {!$rounds} {
    set verdict "Nothing to repair: no setup, hold, slew, capacitance or fanout miss was found, and the outputs are the input written under new names."
  } elseif {$left} {
    set verdict "Misses remain after $rounds repair rounds: $left, counted above."
  } else {
    set verdict "Repaired: every miss found is closed, and detailed routing ended with no violation."
  }
  if {!$rounds && $left} {
    set verdict "Nothing to repair in timing, but the input's layout checks fail: $left, counted above."
  }
  lappend lines "" $verdict [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  return $left
}
