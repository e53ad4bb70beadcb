# Final stage: the routed database as sign-off reads it, its netlist and its parasitics

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $out_dir/eco.odb
check_placement
save_stage final
write_verilog $out_dir/final.v

# Parasitics from the kit's extraction rules; ASAP7 has one set, which serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
