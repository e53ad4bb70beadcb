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

# Electrical repair; scan_en is held by case analysis in every mode but still needs its buffer tree.
# The named test_mode and bist_mode buffers are held too, and the repair leaves a held net as it is,
# so their case analysis is lifted while it runs: sign-off judges the slew of a held net all the same.
estimate_parasitics -placement
foreach mode $modes {
  set_mode $mode
  foreach pin [get_pins -quiet {u_test_mode_buf.u_buf/Y u_bist_mode_buf.u_buf/Y}] {
    unset_case_analysis $pin
  }
}
set_mode [lindex $modes 0]
repair_design -case_ports
read_all_modes

# A port whose net meets logic without a buffer gets one of its own, beside its pin; clock ports
# are left to the tree
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {!$bare || [llength [$net getITerms]] == 0} continue
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [[ord::get_db_block] getDefUnits]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$port_buffers \
    -net_name port_net_$port_buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr port_buffers
}
# later repairs would take out buffers put in by hand
if {$port_buffers > 0} {
  set_dont_touch [get_cells port_buffer_*]
}
puts "Port buffers: $port_buffers"
detailed_placement

# Setup repair at the slow corner, in every mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_design_area
save_stage place
