# Global routing stage

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $out_dir/place.odb
read_mode func
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -verbose -guide_file $out_dir/groute.guide -congestion_report_file $out_dir/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_design_area
save_stage groute
