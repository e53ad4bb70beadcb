# Partition ECO on the extracted routes: slew, hold at both corners, and a last slew check

# Hold is repaired here rather than on the global routes, where the fast corner's estimates were
# far from the extracted wires. Only new and resized cells move, and only the nets whose pins they
# change are routed again.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

read_db $out_dir/route.odb
set clock_tree_built 1
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
slack_line "Routed" eco_routed

# Sign-off's own extraction read up to 5% more slew than ours on rerouted nets (run 10), so the
# repairs and the last check hold every pin to 300 ps against the limit of 320 ps
set slew_limit 300
tighten_slew $slew_limit

# Repairs
remove_fillers
snapshot_cells
global_route -start_incremental
repair_electrical $slew_limit
repair_hold 10
route_changes eco
slack_line "After the ECO" eco

close_electrical $slew_limit 2
report_design_area
save_stage eco
