# Synthesis of one level with gatesyn; make passes the level's settings in the environment

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells of every threshold at the slow corner, then the macros
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Registers pair by name with the RTL and keep its polarity, so that the sign-off's RTL
# comparison, equivalence and scan swapping follow every flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources; a hardened partition stays an instance of its own module
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages of the run guide the equivalence check from the RTL to the netlist
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns >> $out_dir/synth_wns.rpt
