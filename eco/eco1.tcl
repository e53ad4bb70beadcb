# ECO 1 of release 1.1, which runs at that release's commit b83be09
# On the 1.0 top's final database: the TAP's update registers on the falling edge of TCK,
# IDCODE version 2 and block ID 0x1DE0_0101
#
# Every 1.0 cell stays where it is. Each new cell takes the place of filler cells near the pins that
# it serves, the rest of that gap is filled again, and only the nets whose pins change are routed
# again.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

# The 1.0 top's extracted parasitics serve the session's timing until the changed nets are extracted;
# the router orders its nets by that timing, and without them it routes the same nets otherwise
read_db $::env(START_DB)
read_spef $::env(START_SPEF)
set clock_tree_built 1
read_all_modes
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Registers by their RTL names
# The netlist names a flop after its register and the cell type that synthesis inferred
# (u_tap.state[0]$_DFF_PN1_), with the brackets escaped.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [$inst findITerm CLK] ne "NULL"} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in the start database"
  }
  dict get $::registers $name
}

# The register's value is the complement of QN: every flop here has only that output
proc inverted_output {name} {
  [[register $name] findITerm QN] getNet
}

proc data_net {name} {
  [[register $name] findITerm D] getNet
}

# Free sites
# Fillers in each row, merged into runs of abutting cells of one threshold; a new cell takes the
# nearest run that is wide enough, in the run's threshold, and only the fillers under it go.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc filler_runs {} {
  set fillers {}
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> threshold
      lappend fillers [list $y $x [expr {$x + [[$inst getMaster] getWidth]}] $inst $threshold]
    }
  }
  set runs {}
  set run {}
  foreach filler [lsort -integer -index 0 [lsort -integer -index 1 $fillers]] {
    lassign $filler y x x_end inst threshold
    if {[llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x && [lindex $run 4] eq $threshold} {
      lset run 2 $x_end
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $y $x $x_end [list $inst] $threshold]
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set ::runs $runs
}
filler_runs

set removed_fillers {}
set added_fillers 0
proc place_new_cell {inst near_x near_y} {
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_distance 0
  set index 0
  foreach run $::runs {
    lassign $run y x x_end fillers
    if {$x_end - $x >= $width} {
      set center [expr {min(max($near_x - $width / 2, $x), $x_end - $width)}]
      set distance [expr {abs($center + $width / 2 - $near_x) + abs($y - $near_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
        set best_x $center
      }
    }
    incr index
  }
  if {$best < 0} {
    error "ECO: no free sites for [$inst getName]"
  }
  lassign [lindex $::runs $best] y x x_end fillers threshold

  # the cell starts where a filler starts, if it still fits in the run there
  foreach filler $fillers {
    set start [lindex [$filler getLocation] 0]
    if {$start <= $best_x && $start + [[$filler getMaster] getWidth] > $best_x} {
      if {$start + $width <= $x_end} {
        set best_x $start
      }
      break
    }
  }
  set best_x [expr {$x + (($best_x - $x) / $::site_width) * $::site_width}]
  set cell_end [expr {$best_x + $width}]

  set orient [[lindex $fillers 0] getOrient]
  set master_name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$threshold]
  $inst swapMaster [[ord::get_db] findMaster $master_name]

  # fillers under the cell go, and what they covered beside it is filled again
  set from $best_x
  set to $cell_end
  set removed 0
  foreach filler $fillers {
    set start [lindex [$filler getLocation] 0]
    set end [expr {$start + [[$filler getMaster] getWidth]}]
    if {$start < $cell_end && $end > $best_x} {
      set from [expr {min($from, $start)}]
      set to [expr {max($to, $end)}]
      lappend ::removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $best_x $y
  $inst setPlacementStatus PLACED
  foreach gap [list [list $from $best_x] [list $cell_end $to]] {
    lassign $gap start end
    set room [expr {$end - $start}]
    foreach {filler sites} {FILLER 2 FILLERxp5 1} {
      set step [expr {$sites * $::site_width}]
      while {$room >= $step} {
        set fill [odb::dbInst_create $::block [[ord::get_db] findMaster ${filler}_ASAP7_75t_$threshold] eco1_fill_$::added_fillers]
        incr ::added_fillers
        $fill setOrient $orient
        $fill setLocation $start $y
        $fill setPlacementStatus PLACED
        incr start $step
        set room [expr {$end - $start}]
      }
    }
  }

  filler_runs
  puts [format "ECO cell %s (%s) at %.3f %.3f, %d fillers removed" [$inst getName] $master_name \
    [expr {$best_x / double($::dbu)}] [expr {$y / double($::dbu)}] $removed]
}

# Nets whose pins change lose their wires and are routed again
set changed_nets {}
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# A new cell with its input nets and a new output net, placed at once beside the register that it
# serves or at a given point, or else near the middle of the cells on its input nets, so that the
# next cell finds it placed
set new_cells {}
proc add_cell {name master inputs {beside ""}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::new_cells $inst
  set output [odb::dbNet_create $::block ${name}_y]
  [$inst findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $beside] == 2} {
    lassign $beside x y
    set xs [list $x]
    set ys [list $y]
  } elseif {$beside ne ""} {
    lassign [[register $beside] getLocation] x y
    set xs [list $x]
    set ys [list $y]
  }
  place_new_cell $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  touch $output
  return [list $inst $output]
}

# Moves a register's data pin onto a new net
proc redrive_data {register net} {
  set iterm [[register $register] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Update registers on an inverted TCK
# Each flop keeps its tree leaf, through an inverter of its own leaf beside it, so that the tree's
# balance of 1.0 holds for every other TCK sink.
set leaves {}
foreach name {u_tap.instruction[0] u_tap.instruction[1] u_tap.instruction[2] u_tap.instruction[3] u_tap.test_mode u_tap.bist_request} {
  dict lappend leaves [[[register $name] findITerm CLK] getNet] $name
}
set index 0
dict for {leaf names} $leaves {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] eco1_tck_inverter_$index]
  lappend new_cells $inst
  set inverted [odb::dbNet_create $block eco1_tck_inverted_$index]
  $inverted setSigType CLOCK
  [$inst findITerm A] connect $leaf
  [$inst findITerm Y] connect $inverted
  touch $leaf
  touch $inverted
  set xs {}
  set ys {}
  foreach name $names {
    set clock_pin [[register $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $inverted
    lassign [[register $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  place_new_cell $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts "TCK leaf [$leaf getName]: [join $names {, }] on eco1_tck_inverted_$index"
  incr index
}

# IDCODE version field 0x1 to 0x2
# At Capture-DR with IDCODE selected, bit 28 of the data register now captures 0 and bit 29
# captures 1. Both the capture state (0x6) and the IDCODE instruction (0001) are decoded from the
# flops' QN outputs beside the controller. Bits 28 and 29 stand about 250 um west of it, so the
# decode reaches them from a double-strength gate through a buffer in the north corridor on the
# way, and the last gates stand beside the two flops.
lassign [add_cell eco1_idcode_state AND4x1_ASAP7_75t_R [list \
  A [inverted_output {u_tap.state[3]}] B [inverted_output {u_tap.state[0]}] \
  C [inverted_output {u_tap.instruction[3]}] D [inverted_output {u_tap.instruction[2]}]]] inst state_low
lassign [add_cell eco1_idcode_ones NOR3x1_ASAP7_75t_R [list \
  A [inverted_output {u_tap.state[2]}] B [inverted_output {u_tap.state[1]}] C [inverted_output {u_tap.instruction[0]}]]] inst ones
lassign [add_cell eco1_idcode_decode NAND3x2_ASAP7_75t_R [list \
  A $state_low B $ones C [inverted_output {u_tap.instruction[1]}]]] inst decode
lassign [[register {u_tap.state[0]}] getLocation] decode_x decode_y
lassign [[register {u_tap.data_shift[28]}] getLocation] bit28_x bit28_y
lassign [add_cell eco1_idcode_repeater BUFx4f_ASAP7_75t_R [list A $decode] \
  [list [expr {($decode_x + $bit28_x) / 2}] [expr {($decode_y + $bit28_y) / 2}]]] inst capture_n
lassign [add_cell eco1_idcode_capture INVx1_ASAP7_75t_R [list A $capture_n] {u_tap.data_shift[29]}] inst capture
lassign [add_cell eco1_idcode_bit28 AND2x2_ASAP7_75t_R [list A [data_net {u_tap.data_shift[28]}] B $capture_n] {u_tap.data_shift[28]}] inst bit28
redrive_data {u_tap.data_shift[28]} $bit28
lassign [add_cell eco1_idcode_bit29 OR2x2_ASAP7_75t_R [list A [data_net {u_tap.data_shift[29]}] B $capture] {u_tap.data_shift[29]}] inst bit29
redrive_data {u_tap.data_shift[29]} $bit29

# Block ID bit 0
# An ID read loads bit 0 like bit 8, which is 1 in both releases: in DECODE (001), a read
# (cross_we 0) of address 0 sets reg_rdata[0] to the value that reg_rdata[8] takes, which is 1
# out of reset and 0 in it. Elsewhere bit 0 loads as in 1.0. Six address flops stand on the south
# edge, about 130 um east of the rest, so their zero test is done there and sent on by a
# double-strength gate.
proc address_zero {name master bits {more {}}} {
  set inputs {}
  foreach bit $bits pin {A B C D E} {
    if {$bit ne ""} {
      lappend inputs $pin [inverted_output u_reg_port.cross_addr\[$bit\]]
    } elseif {[llength $more]} {
      lappend inputs $pin $more
      set more {}
    }
  }
  add_cell $name $master $inputs
}
lassign [address_zero eco1_block_id_address_far AND3x1_ASAP7_75t_R {2 3 10}] inst address_far
lassign [address_zero eco1_block_id_address_south AND4x2_ASAP7_75t_R {11 12 15 ""} $address_far] inst address_south
lassign [address_zero eco1_block_id_address_low AND5x1_ASAP7_75t_R {0 1 4 5 6}] inst address_low
lassign [address_zero eco1_block_id_address_high AND5x1_ASAP7_75t_R {7 8 9 13 14}] inst address_high
lassign [add_cell eco1_block_id_decode_state INVx1_ASAP7_75t_R [list A [inverted_output {u_reg_port.state[0]}]]] inst decode_state
lassign [add_cell eco1_block_id_read AND4x1_ASAP7_75t_R [list \
  A $decode_state B [inverted_output {u_reg_port.state[1]}] C [inverted_output {u_reg_port.state[2]}] \
  D [inverted_output u_reg_port.cross_we]]] inst read
lassign [add_cell eco1_block_id_load AND5x1_ASAP7_75t_R [list \
  A $address_south B $address_low C $address_high D $read E [data_net {u_reg_port.reg_rdata[8]}]] {u_reg_port.reg_rdata[0]}] inst load
lassign [add_cell eco1_block_id_bit0 OR2x2_ASAP7_75t_R [list A [data_net {u_reg_port.reg_rdata[0]}] B $load] {u_reg_port.reg_rdata[0]}] inst bit0
redrive_data {u_reg_port.reg_rdata[0]} $bit0

puts "ECO netlist: [llength $new_cells] cells added, [llength $removed_fillers] fillers removed, $added_fillers fillers added"
puts "Fillers removed: [join $removed_fillers { }]"
check_placement -verbose
global_connect

# Routing of the changed nets
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [dict size $changed_nets]: [join [lsort [dict keys $changed_nets]] { }]"
global_route -end_incremental -guide_file $out_dir/eco1.guide
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO's global route"
}
set report $out_dir/reports/eco1_drc.rpt
for {set call 1} {1} {incr call} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set channel [open $report]
  set faults [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$faults == 0} break
  if {$call == 3} {
    error "ECO route: $faults faults left after $call calls"
  }
  puts "ECO route: $faults faults after call $call"
}

# Extracted timing and electrical figures of the changed layout
extracted final

# The 1.0 layout holds every pin to 300 ps of slew against the limit of 320 ps
tighten_slew 300
lift_held_nets
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts "Electrical check: $slew pins over their slew limit, $load over their load limit"
if {$slew + $load > 0} {
  error "ECO: $slew slew and $load load violations on the extracted routes"
}

report_design_area
check_placement
save_stage final
write_verilog $out_dir/final.v
