# Top ECO on the extracted routes: partition clock branches, slew, setup, hold, and a last slew check

# Hold is repaired here rather than on the global routes. There the fast corner's estimates put
# some paths into the partitions over 100 ps short of hold, and the buffers added for them then
# cost setup at the slow corner once the wires were extracted. Only new and resized cells move,
# and only the nets whose pins they change are routed again.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/ide_rx/clock_branches.tcl

read_db $out_dir/route.odb
set clock_tree_built 1
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Nets named after an instance
# The clock tree stage named each partition branch's nets after the buffers that drive them, and
# sign-off's parasitics reader, whose name map cannot tell the two apart, found those nets without
# parasitics (run 16). They are renamed here.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "Net $name renamed ${name}_net"
  }
}
slack_line "Routed" eco_routed
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ide_rx_port"} {
    lappend partitions $inst
  }
}
report_partition_branches $partitions

# Sign-off's own extraction read up to 5% more slew than ours on rerouted nets (run 10), so the
# repairs and the last check hold every pin to 300 ps against the limit of 320 ps
set slew_limit 300
tighten_slew $slew_limit

remove_fillers
snapshot_cells
global_route -start_incremental

# Partition branches on the extracted routes
# The clock tree stage left each partition pin about 10 ps ahead of its target; delay buffers beside
# the pin now make up what the routed wires leave
set targets [partition_targets $partitions]
foreach partition $partitions {
  set name [$partition getName]
  set target [dict get $targets $name]
  set arrival [pin_arrival [get_pins $name/clk] [scene_of SS]]
  set count [expr {max(0, round(($target - $arrival) / $branch_delay_step))}]
  puts [format "Partition %s: clock pin at %.1f ps against %.1f, %d delay buffers added" $name $arrival $target $count]
  add_branch_delay $name $count
}

# Repairs, with 5 ps of setup for the input ports and memories, and 8 ps of hold: with 5, sign-off's
# own extraction found one input port path into a partition 0.03 ps short at FF (run 08)
repair_electrical $slew_limit
repair_timing -setup -setup_margin 5 -skip_cell_moves
repair_hold 8
route_changes eco
slack_line "After the ECO" eco

# Ends that the hold repair left under 8 ps get a delay cell each, where setup has room for it: at
# the end's own pin, where its setup path has 60 ps, or else at the first input pin up the hold path
# whose worst setup path has room. There the cell delays the short path alone (run 18: cx_req_ready
# into u_mask_arb.buffer_count[2], whose long path joins the short one at the last full adder, 9 ps
# of setup at the end and 102 ps at that adder's other input). Up the path the larger delay cell
# needs 60 ps of room and the smaller one 35 ps, about 20 and 10 ps more than their delay at SS
# (run 23: the short path into that adder's CI input had 54 ps at the adder before it, and no pin
# with 60).
set branch_cells {HB2xp67_ASAP7_75t_R 60 HB1xp67_ASAP7_75t_R 35}
proc hold_branch_pins {floor} {
  set scenes {}
  foreach mode $::modes {
    lappend scenes $mode ${mode}_fast
  }
  set end_room [lindex $::branch_cells 1]
  set seen {}
  set pins {}
  foreach path [find_timing_paths -scenes $scenes -path_delay min -slack_max $floor -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    if {[llength [get_pins -quiet $end]] == 0 || $end in $seen} continue
    lappend seen $end
    set setup [find_timing_paths -scenes $scenes -path_delay max -to [get_pins $end] -endpoint_path_count 1 -sort_by_slack]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] >= $end_room} continue
    set rooms {}
    foreach point [lrange [lreverse [get_property $path points]] 1 end-1] {
      set name [get_full_name [get_property $point pin]]
      if {[llength [get_pins -quiet $name]] == 0 || [get_property [get_pins $name] direction] ne "input"} continue
      set through [find_timing_paths -scenes $scenes -path_delay max -through [get_pins $name] -endpoint_path_count 1 -sort_by_slack]
      lappend rooms $name [expr {[llength $through] ? [get_property [lindex $through 0] slack] : 1e9}]
    }
    set found ""
    foreach {cell room} $::branch_cells {
      foreach {name slack} $rooms {
        if {$slack >= $room} {
          set found $name
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      puts "Hold end $end: no pin on its hold path with setup room"
    } elseif {![dict exists $pins $found]} {
      puts "Hold end $end: $cell at $found"
      dict set pins $found $cell
    }
  }
  return $pins
}

# An end can have several short paths: a round mends its worst, and another may then stay under
# the floor (run 23: the round put a cell on the full adder _25855_'s A input, and the path into
# its CI input stayed at 4.7 ps, -3.0 ps in sign-off's extraction). The round is repeated while
# ends under the floor get new cells, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set ends [short_hold_ends 8 [lindex $branch_cells 1]]
  set branch_pins [hold_branch_pins 8]
  puts "Ends under 8 ps of hold, round $round: [llength $ends] get a delay cell at the end, [dict size $branch_pins] up the path"
  if {[llength $ends] + [dict size $branch_pins] == 0} {
    break
  }
  remove_fillers
  snapshot_cells
  global_route -start_incremental
  unset_dont_use $hold_delay_cells
  foreach name $ends {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name hold_end -net_name hold_end_net
  }
  dict for {name cell} $branch_pins {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_branch -net_name hold_branch_net
  }
  set_dont_use $hold_delay_cells
  route_changes [expr {$round == 1 ? "eco_end" : "eco_end_$round"}]
  slack_line "After delay cells at [llength $ends] ends and [dict size $branch_pins] pins, round $round" eco
}

# Ports that meet logic directly
# The placement stage gives such a port a buffer of its own, but a port whose first load was then a
# repair buffer got none, and a later repair took that buffer out: cx_rsp_valid and rst_core_n met
# logic directly in run 18, which sign-off's electrical check failed. Each such port gets its
# buffer here, beside its pin, once the repairs are done: added ahead of them, the two buffers
# changed what the hold repair did at the crypto-cluster inputs and left setup at -4.9 ps SS.
# These paths were repaired without a buffer, so theirs is a fast one: with the placement stage's
# cell, cx_rsp_valid into u_mask_arb.response_valid missed setup by 1.5 ps SS.
set eco_port_buffer_cell BUFx4f_ASAP7_75t_SL
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  # an input's loads, and an output's driver
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]) && ![is_buffer [$iterm getInst]]} {
      lappend bare_ports $bterm
      break
    }
  }
}
if {[llength $bare_ports]} {
  remove_fillers
  snapshot_cells
  global_route -start_incremental
  set dbu [$block getDefUnits]
  set index 0
  foreach bterm $bare_ports {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $eco_port_buffer_cell -buffer_name port_buffer_eco_$index \
      -net_name port_net_eco_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # the tool appends a number to the name given
    foreach iterm [[$bterm getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match port_buffer_eco_* $name]} {
        set_dont_touch [get_cells $name]
        puts "Port [$bterm getName]: buffer $name added"
      }
    }
    incr index
  }
  route_changes eco_ports
  slack_line "After [llength $bare_ports] port buffers" eco
}

close_electrical $slew_limit 2
report_partition_branches $partitions
report_design_area
save_stage eco
