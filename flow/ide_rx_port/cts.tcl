# Partition clock tree

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/clock.tcl

read_db $out_dir/place.odb
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit's clock wire estimate is a thin layer's; the tree is routed on M4 and M5, so its wires
# are estimated as M5 (about 19 ohm/um against 51)
set_wire_rc -clock -layer M5

# Memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, clocked well apart from the
# flops that launch into them, and every memory input then needs a row of hold buffers.
set memories [hold_off_tree [memory_insts] {clk rclk wclk}]
puts "Memory clock pins held off the tree: [llength [concat {*}[dict values $memories]]]"

# Register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 25
memories_onto_tree $memories
detailed_placement

# Constraints again, against the built tree
estimate_parasitics -placement
set clock_tree_built 1
read_all_modes
report_clock_skew -digits 1
report_clock_latency -digits 1

# Insertion delay held at its design value
# The top balances its partition branches against this insertion, and a tree that comes out shorter
# gets delay buffers at the clock port. With the clock pin at the north end of the inner edge the
# tree came out at 385 ps (run 22); from the south end it takes one buffer to reach 477 ps.
set insertion_target 477.0
set clock_net [get_name [get_nets -of_objects [get_ports clk]]]
set block [ord::get_db_block]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set dbu [$block getDefUnits]
set arrival [mean_flop_arrival clk]
set stages 0
while {$arrival < $insertion_target - 8.0 && $stages < 20} {
  insert_buffer -net $clock_net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name clock_insertion_$stages \
    -net_name clock_insertion_$stages -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
  # the tool appends a number to the name given
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match clock_insertion_${stages}* [[$iterm getInst] getName]]} {
      foreach terminal {A Y} {
        [[[$iterm getInst] findITerm $terminal] getNet] setSigType CLOCK
      }
    }
  }
  incr stages
  estimate_parasitics -placement
  set arrival [mean_flop_arrival clk]
}
puts [format "Clock clk: %d delay buffers at the port, registers at %.1f ps against %.1f" $stages $arrival $insertion_target]
if {$stages > 0} {
  detailed_placement
  estimate_parasitics -placement
  read_all_modes
}

# Repair after the tree: setup at the slow corner and hold at both, every mode, with 10 ps of hold
# to spare for the top's flat timing. The memories' inputs need about 50 ps of hold, which the
# repair meets with delay cells near their pins.
repair_timing -setup -setup_margin $setup_margin
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage cts
