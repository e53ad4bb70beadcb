# Constraints of one mode for chip integration, written out whole from the routed layout: the
# budgets' reference pins are resolved here, so the file needs none of the project's scripts

source $::env(FLOW_DIR)/lib/setup.tcl
set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)

read_db $out_dir/final.odb
set clock_tree_built 1
read_spef $out_dir/final.spef
read_mode $mode
set_propagated_clock [all_clocks]

write_sdc -digits 3 -no_timestamp $sdc_out.body

# The units of the kit's Liberty, stated in the file
set body [open $sdc_out.body]
set channel [open $sdc_out w]
puts $channel "# $level, $mode mode, from the routed layout"
puts $channel "set_units -time ps -capacitance fF"
fcopy $body $channel
close $body
close $channel
file delete $sdc_out.body
