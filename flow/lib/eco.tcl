# ECO steps shared by the levels, on the extracted routed layout

# Parasitics of the routed wires, written and read back: extracted in a session with several
# corners, they reach only the first corner's scenes, and the fast corner's hold would be timed
# on other wire loads
proc extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  read_spef $::out_dir/$name.spef
}

proc slack_line {label name} {
  extracted $name
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Cells and nets as they stand, compared after the repairs to find what changed
proc snapshot_cells {} {
  set ::masters {}
  set ::locations {}
  foreach inst [$::block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::locations [$inst getName] [$inst getLocation]
  }
  set ::pin_counts {}
  foreach net [$::block getNets] {
    dict set ::pin_counts [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
  }
}

# Only new and resized cells move, and nets whose pins were added, removed or moved lose their
# wires and are routed again
proc route_changes {guide} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name]
        && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  set changed {}
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $::masters $name]} {
      incr new_cells
    } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      incr resized_cells
    } elseif {[dict get $::locations $name] ne [$inst getLocation]} {
      incr moved_cells
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::pin_counts $name]
        || [dict get $::pin_counts $name] != [$net getITermCount] + [$net getBTermCount])} {
      dict set changed $name $net
    }
  }
  set removed_cells [expr {[dict size $::masters] + $new_cells - [llength [$::block getInsts]]}]
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $new_cells new cells, $resized_cells resized, $moved_cells moved, $removed_cells removed, [dict size $changed] nets routed again"
  global_route -end_incremental -guide_file $::out_dir/$guide.guide

  filler_placement $::filler_cells
  check_placement -verbose
  global_connect

  # The router stops when its fault count no longer falls, and a further call goes on from its
  # wires, so it is called again while faults are left
  set report $::out_dir/reports/${guide}_drc.rpt
  for {set call 1} {1} {incr call} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set channel [open $report]
    set faults [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$faults == 0 || $call == 3} break
    puts "ECO route $guide: $faults faults after call $call"
  }
}

# Ends that hold repair left under the floor get one delay cell at their pin, where setup has
# room for it; the repair gives up on a few ends in every round
proc short_hold_ends {floor setup_room} {
  set scenes {}
  foreach mode $::modes {
    lappend scenes $mode
    if {[llength $::fast_libraries]} {
      lappend scenes ${mode}_fast
    }
  }
  set ends {}
  foreach path [find_timing_paths -scenes $scenes -path_delay min -slack_max $floor -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    if {[llength [get_pins -quiet $name]] == 0 || $name in $ends} continue
    set setup [find_timing_paths -scenes $scenes -path_delay max -to [get_pins $name] -endpoint_path_count 1 -sort_by_slack]
    if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] < $setup_room} {
      puts "Hold end $name: no setup room for a delay cell"
      continue
    }
    lappend ends $name
  }
  lsort $ends
}

# Slew and load repair. The held scan_en, test_mode and bist_mode nets are repaired with their case
# analysis lifted, since sign-off judges their slew all the same.
proc lift_held_nets {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    foreach pin [get_pins -quiet {u_test_mode_buf.u_buf/Y u_bist_mode_buf.u_buf/Y}] {
      unset_case_analysis $pin
    }
  }
  set_mode [lindex $::modes 0]
}

proc tighten_slew {limit} {
  foreach mode $::modes {
    set_mode $mode
    set_max_transition $limit [current_design]
  }
  set_mode [lindex $::modes 0]
}

proc repair_electrical {slew_limit} {
  lift_held_nets
  repair_design -case_ports
  read_all_modes
  tighten_slew $slew_limit
}

# Slew and load after the last reroute
# A repair's buffers are placed on estimated wires, and the router can still take their nets round
# a detour, so the stage ends with a check on the extracted routes. Pins over the limit get another
# repair and reroute, and the stage fails if any are left after the last round.
proc close_electrical {slew_limit rounds} {
  for {set round 1} {1} {incr round} {
    lift_held_nets
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    if {$slew + $load > 0} {
      report_check_types -max_slew -max_capacitance -violators -digits 1
    }
    read_all_modes
    tighten_slew $slew_limit
    puts "Electrical check $round: $slew pins over $slew_limit ps of slew, $load over their load limit"
    if {$slew + $load == 0} {
      return
    }
    if {$round > $rounds} {
      error "$slew pins over the slew limit and $load over the load limit after $rounds rounds of repair"
    }
    remove_fillers
    snapshot_cells
    global_route -start_incremental
    repair_electrical $slew_limit
    route_changes eco_electrical_$round
    slack_line "After electrical round $round" eco
  }
}
