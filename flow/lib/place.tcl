# Placement stage: global placement, scan stitching, repair, legal placement

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $out_dir/floorplan.odb
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, then chains ordered by it
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/scan/stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# Electrical repair; scan_en is held by case analysis in every mode but still needs its buffer tree
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Setup repair at the slow corner, in every mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_design_area
save_stage place
