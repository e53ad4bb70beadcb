# Top clock tree: the register tree, and a branch of its own to each partition's clock pin

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/clock.tcl

read_db $out_dir/place.odb
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The kit's clock wire estimate is a thin layer's; the tree is routed on M4 to M7, so its wires
# are estimated as M5 (about 19 ohm/um against 51)
set_wire_rc -clock -layer M5

# Memory and partition clock pins off the tree
# The tree builder would balance the partition pins on its own wire estimate, and once routed the
# branches to u_port0 and u_port3, 200 to 270 um further from the clock entry than the inner two,
# arrived 40 to 70 ps later (run 10). They get branches of their own below instead.
set memories [hold_off_tree [memory_insts] {clk rclk wclk}]
puts "Memory clock pins held off the tree: [llength [concat {*}[dict values $memories]]]"
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ide_rx_port"} {
    lappend partitions $inst
  }
}
set partition_clocks [hold_off_tree $partitions {clk}]
if {[dict size $partition_clocks] != 4} {
  error "expected four partition clock pins, found [dict keys $partition_clocks]"
}

# Register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 25
# The memories' clock pins load 25 fF each, several times a leaf's flops. On a twin of the leaf the
# register files were clocked 49 to 66 ps after their launching flops (run 10), so each memory's
# twin is the largest clock buffer.
memories_onto_tree $memories
set twin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach name [dict keys $memories] {
  [$block findInst clock_[string map {. _ / _} $name]] swapMaster $twin_master
}
detailed_placement

# Partition branches
# A buffer at the clock port drives four repeated branches, each along the south corridor and up
# the channel beside its partition's inner edge to the clock pin. The pins must be reached about
# 390 ps before the top's registers, which the register tree clocks some 550 ps after the port, so
# the branches use fast stages: a low-threshold buffer every 60 um. Stages of up to 120 um were
# wire-bound, and sign-off's extraction read such a stage up to 13 ps slower than the layout's own
# (run 22), so the outer partitions' clocks came later than the repairs had planned for; a wire-bound
# stage also slows less from the fast corner to the slow one than the register tree does, which
# narrows the window between setup and hold on the paths into the partitions.
set port [$block findBTerm clk_core]
lassign [$port getFirstPinLocation] found port_x port_y
set port_net [$port getNet]
set corridor_y [expr {[[$block getCoreArea] yMin] + round(4 * 0.27 * $dbu)}]
set channel [expr {round(5.4 * $dbu)}]
set repeater_spacing [expr {60.0 * $dbu}]
set repeater_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set root [place_buffer $repeater_cell partition_clock_root $port_x [expr {$corridor_y - round(0.54 * $dbu)}]]
[$root findITerm A] connect $port_net
set root_net [clock_net partition_clock_root]
[$root findITerm Y] connect $root_net
foreach partition $partitions {
  set name [$partition getName]
  set pin [$partition findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$partition getBBox]
  if {abs($pin_x - [$outline xMax]) < abs($pin_x - [$outline xMin])} {
    set channel_x [expr {[$outline xMax] + $channel / 2}]
  } else {
    set channel_x [expr {[$outline xMin] - $channel / 2}]
  }
  set run_x [expr {abs($channel_x - $port_x)}]
  set length [expr {$run_x + ($pin_y - $corridor_y)}]
  set stages [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  set driver_net $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages)}]
    if {$distance <= $run_x} {
      set x [expr {$port_x + ($channel_x > $port_x ? $distance : -$distance)}]
      set y $corridor_y
    } else {
      set x $channel_x
      set y [expr {$corridor_y + $distance - $run_x}]
    }
    set repeater [place_buffer $repeater_cell ${name}_clock_$stage $x $y]
    [$repeater findITerm A] connect $driver_net
    set driver_net [clock_net ${name}_clock_$stage]
    [$repeater findITerm Y] connect $driver_net
  }
  $pin connect $driver_net
  puts [format "Partition %s: clock branch of %.0f um, %d repeaters" $name [expr {$length / $dbu}] $stages]
}
detailed_placement

# Constraints again, against the built tree
estimate_parasitics -placement
set clock_tree_built 1
read_all_modes

# Branch delays
# A branch that arrives after its target on its own holds back the register tree instead, by delay
# buffers between the clock port and the tree's first buffer. Delay buffers beside each pin then
# bring it to its target, aiming 10 ps early so that the ECO stage can add the rest on the
# extracted routes.
# The targets are set at the slow corner. The root's delay buffers time only the register tree,
# against the partitions' branches and insertion, which slow about 1.65 times from the fast corner
# to the slow one. A regular-threshold buffer slows 1.9 times, so a root of them left the partitions'
# registers 5 to 34 ps behind the top's at the fast corner (run 23), and the sw_ready paths from the
# top's ports into the partitions without room between setup and hold. The root takes the
# super-low-threshold buffer, which slows 1.63 times.
set root_delay_cell BUFx2_ASAP7_75t_SL
set root_delay_step 16.0
source $::env(FLOW_DIR)/ide_rx/clock_branches.tcl
set targets [partition_targets $partitions]
set excess 0.0
foreach partition $partitions {
  set name [$partition getName]
  set late [expr {[pin_arrival [get_pins $name/clk] [scene_of SS]] - [dict get $targets $name] + 10.0}]
  set excess [expr {max($excess, $late)}]
}
set root_delays [expr {int(ceil($excess / $root_delay_step))}]
set tree_roots {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "partition_clock_root" && [$iterm isInputSignal]} {
    lappend tree_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
lassign [$port getFirstPinLocation] found port_x port_y
for {set index 0} {$index < $root_delays} {incr index} {
  insert_buffer -buffer_cell $root_delay_cell -load_pins $tree_roots -buffer_name clock_root_delay_$index \
    -net_name clock_root_delay_$index -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 1.0}]]
  set buffer [$block findInst clock_root_delay_$index]
  if {$buffer ne "NULL"} {
    foreach terminal {A Y} {
      [[$buffer findITerm $terminal] getNet] setSigType CLOCK
    }
  }
}
puts [format "Register tree: %d delay buffers at its root for branches up to %.1f ps late" $root_delays $excess]
if {$root_delays > 0} {
  detailed_placement
  estimate_parasitics -placement
  read_all_modes
}
pad_partition_branches $partitions 10.0
detailed_placement
estimate_parasitics -placement
read_all_modes

# Clocks that one tester clock drives in shift
# In shift clk_reg is timed with clk_core, so every path between their registers is checked for
# hold there. Its tree ends far earlier than that of clk_core, whose registers wait for the
# partitions' own trees, and hold repair would pad each such path by the difference. A chain of
# buffers at its root brings its registers to the core clock's mean arrival instead, in steps of
# about one delay buffer at the slow corner.
set target [mean_flop_arrival clk_core]
set port [$block findBTerm clk_reg]
lassign [$port getFirstPinLocation] found port_x port_y
set stages 0
set arrival [mean_flop_arrival clk_reg]
puts [format "Clock clk_core: registers at %.1f ps, clk_reg at %.1f ps" $target $arrival]
while {$arrival < $target - 8.0 && $stages < 100} {
  insert_buffer -net [get_name [get_nets -of_objects [get_ports clk_reg]]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name clk_reg_delay_$stages -net_name clk_reg_delay_$stages \
    -location [list [expr {$port_x / double($dbu) - 2.0}] [expr {$port_y / double($dbu)}]]
  incr stages
  estimate_parasitics -placement
  set arrival [mean_flop_arrival clk_reg]
}
puts [format "Clock clk_reg: %d delay buffers at its root, registers now at %.1f ps" $stages $arrival]
detailed_placement
estimate_parasitics -placement
read_all_modes
report_clock_skew -digits 1
report_clock_latency -digits 1
report_partition_branches $partitions

# Repair after the tree: setup at the slow corner, and at both corners the hold that the
# placement's wires already show short; the rest of hold is left to the extracted routes
repair_timing -setup -setup_margin $setup_margin
repair_hold 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage cts
