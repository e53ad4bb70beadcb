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

# Cells as routed: kept in place, and compared afterwards to find the new and resized ones
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Nets whose pins were added, removed or moved lose their wires and are routed again
set changed {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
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
set removed_cells [expr {[dict size $masters] + $new_cells - [llength [$block getInsts]]}]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $new_cells new cells, $resized_cells resized, $removed_cells removed, [dict size $changed] nets routed again"
global_route -end_incremental -guide_file $out_dir/eco.guide

filler_placement $filler_cells
check_placement -verbose
global_connect
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

slack_line "After the ECO" eco
report_design_area
save_stage eco
