# Top routing stage: global route, setup repair on its wires, antennas, fill, detailed route

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $out_dir/cts.odb
set clock_tree_built 1
read_all_modes
load_wire_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup repair on the global routes; the routes of the nets that it touches are redone. The repair
# pads hold as well unless told not to, and at the top the fast corner's estimates here asked for
# seven buffers on a switch output that the extracted routes showed 4 ps short, 476 of them in the
# corridor over one partition's pins (run 12). Hold is left to the ECO stage, on the extracted
# wires: the hold margin here lies far below any real miss.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -hold_margin -1000
detailed_placement
global_route -end_incremental -guide_file $out_dir/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Antennas
# The kit's technology LEF states no antenna rules, so the check is expected to find nothing; a
# violation stops the stage rather than pass unrepaired.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after global route"
}

# Fill every gap in the rows, then route in detail
filler_placement $filler_cells
check_placement -verbose
global_connect
detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

report_design_area
save_stage route
