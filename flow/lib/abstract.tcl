# Views of a level for its parent: LEF abstract and one Liberty timing view per session and corner
# The constraints come from a copy without set_driving_cell, because the model would otherwise count
# the clock port's driver into every arc.

source $::env(FLOW_DIR)/lib/setup.tcl
set corner $::env(CORNER)

read_db $out_dir/$::env(STAGE).odb
load_wire_rc

# Behind a built tree the clocks are propagated, so the model carries the tree's latency that the
# parent balances against; the final stage is timed on its extracted parasitics
set stage $::env(STAGE)
if {$stage in {cts route final}} {
  set clock_tree_built 1
}
if {$stage eq "final"} {
  read_spef $out_dir/final.spef
} else {
  estimate_parasitics -placement
}
read_mode func
if {$stage in {cts route final}} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
