# Partition views for the top: LEF abstract and one Liberty timing view per session and corner
# The constraints come from a copy without set_driving_cell, because the model would otherwise count
# the clock port's driver into every arc.

source $::env(FLOW_DIR)/lib/setup.tcl
set corner $::env(CORNER)

read_db $out_dir/$::env(STAGE).odb
read_mode func
load_wire_rc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
