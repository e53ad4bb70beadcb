# ECO stage: setup and hold repair on the extracted routed layout, at both corners in every mode

# Hold is repaired here rather than on the global routes. There the fast corner's estimates put
# some paths into the top's partitions over 100 ps short of hold, and the buffers added for them
# then cost setup at the slow corner once the wires were extracted. Only new and resized cells move,
# and only the nets whose pins they change are routed again.

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $out_dir/route.odb
set clock_tree_built 1
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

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
slack_line "Routed" eco_routed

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
  detailed_route -output_drc $::out_dir/reports/${guide}_drc.rpt -droute_end_iter 64 -verbose 1
}

remove_fillers
snapshot_cells
global_route -start_incremental

# Slew and load on the extracted wires. The held scan_en, test_mode and bist_mode nets are repaired
# with their case analysis lifted, since sign-off judges their slew all the same.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
  foreach pin [get_pins -quiet {u_test_mode_buf.u_buf/Y u_bist_mode_buf.u_buf/Y}] {
    unset_case_analysis $pin
  }
}
set_mode [lindex $modes 0]
repair_design -case_ports
read_all_modes

if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
}
repair_hold $eco_hold_margin
route_changes eco
slack_line "After the ECO" eco

# Ends that hold repair left under the floor get one delay cell at their pin, where setup has
# room for it; the repair gives up on a few ends in every round
proc short_hold_ends {floor} {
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
    if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] < $::eco_end_setup_room} {
      puts "Hold end $name: no setup room for a delay cell"
      continue
    }
    lappend ends $name
  }
  lsort $ends
}
if {[info exists eco_hold_floor]} {
  set ends [short_hold_ends $eco_hold_floor]
  puts "Ends under $eco_hold_floor ps of hold after the repair: [llength $ends] [lrange $ends 0 9]"
  if {[llength $ends]} {
    remove_fillers
    snapshot_cells
    global_route -start_incremental
    unset_dont_use $hold_delay_cells
    foreach name $ends {
      insert_buffer -buffer_cell $eco_end_cell -load_pins [get_pins $name] -buffer_name hold_end -net_name hold_end
    }
    set_dont_use $hold_delay_cells
    route_changes eco_end
    slack_line "After delay cells at [llength $ends] ends" eco
  }
}
report_design_area
save_stage eco
