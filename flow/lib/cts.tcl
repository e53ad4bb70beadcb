# Clock tree stage: tree, memory clock pins on the register tree, timing repair at both corners

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $out_dir/place.odb
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit's clock wire estimate is a thin layer's; the tree is routed on the upper layers, so its
# wires are estimated as M5 (about 19 ohm/um against 51)
set_wire_rc -clock -layer M5

# Memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, clocked well apart from the
# flops that launch into them, and every memory input then needs a row of hold buffers. Their clock
# pins leave the clock net here and get the arrival of those flops once the tree stands.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend memories [$inst getName] [list $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Memory clock pins held off the tree: [llength [concat {*}[dict values $memories]]]"

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Memory clock pins onto the register tree
# Each memory gets a clock buffer of its own beside its clock pins, a twin of the leaf buffer that
# clocks most of the flops launching into it and driven from the same net. The memory then sees the
# leaf's arrival, and the leaf's own load and wire stay as the tree built them.
proc launching_flops {inst_name} {
  set inputs [get_pins -quiet -filter "direction == input" $inst_name/*]
  set flops {}
  foreach start [get_fanin -flat -startpoints_only -to $inputs] {
    if {[catch {$start instance} sta_inst] || [get_property $start direction] ne "input"} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst ne "NULL" && [string match *DF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  lsort -unique $flops
}
set dbu [$block getDefUnits]
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set leaf_count {}
  foreach flop [launching_flops $name] {
    set net [[$flop findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr leaf_count [$net getName]
    }
  }
  if {[dict size $leaf_count] == 0} {
    error "memory $name: no launching flops found"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaf_count]
  set leaf [$block findNet [lindex $ranked 0]]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer_name clock_[string map {. _ / _} $name]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
  set clock_net [odb::dbNet_create $block ${buffer_name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  $buffer setLocation [expr {[$box xMin] + ([$inst getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $clock_net
  }
  puts "Memory $name: clock pins on $buffer_name, a twin of the leaf [$leaf getName], which clocks [lindex $ranked 1] of its [tcl::mathop::+ {*}[dict values $leaf_count]] launching flops"
}
detailed_placement

# Constraints again, against the built tree
estimate_parasitics -placement
set clock_tree_built 1
read_all_modes

# Clocks that one tester clock drives in shift
# In shift the second clock is timed with the first, so every path between their registers is
# checked for hold there. Its tree ends far earlier than that of the first, whose registers wait
# for the partitions' own trees, and hold repair would pad each such path by the difference. A
# chain of buffers at its root brings its registers to the first clock's mean arrival instead.
proc mean_flop_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match *DF* [get_property [$pin instance] ref_name]]} continue
    with_output_to_variable text {
      report_arrival -scene [lindex $::modes 0] -digits 3 $pin
    }
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$total / max(1, $count)}
}
if {[info exists shift_balanced_clocks] && [llength $shift_balanced_clocks] == 2} {
  lassign $shift_balanced_clocks leader follower
  set target [mean_flop_arrival $leader]
  set port [$block findBTerm $follower]
  lassign [$port getFirstPinLocation] found port_x port_y
  set stages 0
  set arrival [mean_flop_arrival $follower]
  puts [format "Clock %s: registers at %.1f ps, %s at %.1f ps" $leader $target $follower $arrival]
  while {$arrival < $target - $clock_delay_step / 2.0 && $stages < 100} {
    insert_buffer -net [get_name [get_nets -of_objects [get_ports $follower]]] -buffer_cell $clock_delay_cell \
      -buffer_name ${follower}_delay_$stages -net_name ${follower}_delay_$stages \
      -location [list [expr {$port_x / double($dbu) - 2.0}] [expr {$port_y / double($dbu)}]]
    incr stages
    estimate_parasitics -placement
    set arrival [mean_flop_arrival $follower]
  }
  puts [format "Clock %s: %d delay buffers at its root, registers now at %.1f ps" $follower $stages $arrival]
  detailed_placement
  estimate_parasitics -placement
  read_all_modes
}
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair after the tree: setup at the slow corner and hold at both, every mode. The memories' inputs
# need about 50 ps of hold, which the repair meets with delay cells near their pins.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage cts
