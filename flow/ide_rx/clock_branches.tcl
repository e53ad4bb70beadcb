# Partition clock branches: their target arrival, delay buffers and report

set branch_delay_cell BUFx2_ASAP7_75t_R
set branch_delay_step 22.0

# Insertion delay of the partition from its view, earliest and latest, for a rising clock with
# the given slew at its pin
proc partition_insertion {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach type {min max} {
    set start [string first "timing_type : ${type}_clock_tree_path;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$view: no ${type}_clock_tree_path arc"
    }
    set template_start [string first "lu_table_template($template)" $text]
    if {$template_start < 0 || ![regexp -start $template_start {index_1\("([^"]+)"\)} $text -> index]} {
      error "$view: no index of $template"
    }
    set slews [lmap value [split $index ,] { string trim $value }]
    set delays [lmap value [split $values ,] { string trim $value }]
    set last [expr {[llength $slews] - 1}]
    set position 0
    while {$position < $last - 1 && $slew > [lindex $slews [expr {$position + 1}]]} {
      incr position
    }
    lassign [lrange $slews $position [expr {$position + 1}]] slew0 slew1
    lassign [lrange $delays $position [expr {$position + 1}]] delay0 delay1
    lappend insertion [expr {$delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}]
  }
  return $insertion
}

proc scene_of {corner} {
  expr {$corner eq "SS" ? [lindex $::modes 0] : "[lindex $::modes 0]_fast"}
}

proc view_of {corner} {
  expr {$corner eq "SS" ? $::env(BLOCK_LIBS) : $::env(FAST_BLOCK_LIBS)}
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Earliest and latest arrival at the top's own register and memory clock pins
proc top_arrival_range {scene} {
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "ide_rx_port"} continue
    with_output_to_variable text {
      report_arrival -scene $scene -digits 3 $pin
    }
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set arrival [expr {($early + $late) / 2.0}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  list $low $high
}

# Each partition's registers should straddle the middle of the top's own register and memory
# arrivals, so its clock pin's target is that middle less the partition's mean insertion delay
proc partition_targets {partitions {corner SS}} {
  lassign [top_arrival_range [scene_of $corner]] low high
  set targets {}
  foreach partition $partitions {
    set name [$partition getName]
    set slew [get_property [get_pins $name/clk] slew_max_rise]
    lassign [partition_insertion [view_of $corner] $slew] early late
    dict set targets $name [expr {($low + $high) / 2.0 - ($early + $late) / 2.0}]
  }
  puts [format "Partition clock pins at %s: top registers from %.1f to %.1f ps, pin targets %s" $corner $low $high \
    [join [lmap {name target} $targets { format "%s %.1f" $name $target }] ", "]]
  return $targets
}

proc add_branch_delay {partition count} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pin [[$block findInst $partition] findITerm clk]
  set box [$pin getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::branch_delays]
    insert_buffer -net [[$pin getNet] getName] -buffer_cell $::branch_delay_cell -buffer_name ${partition}_clock_delay_$number \
      -net_name ${partition}_clock_delay_$number -location $location
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    foreach terminal {A Y} {
      [[$buffer findITerm $terminal] getNet] setSigType CLOCK
    }
  }
}

# Delay buffers until each pin is within half a step of its target less the given lead, on the
# placement's wires
proc pad_partition_branches {partitions lead} {
  set targets [partition_targets $partitions]
  foreach partition $partitions {
    set name [$partition getName]
    set target [expr {[dict get $targets $name] - $lead}]
    set arrival [pin_arrival [get_pins $name/clk] [scene_of SS]]
    while {$arrival < $target - $::branch_delay_step / 2.0} {
      add_branch_delay $name 1
      estimate_parasitics -placement
      set arrival [pin_arrival [get_pins $name/clk] [scene_of SS]]
    }
    puts [format "Partition %s: clock pin at %.1f ps against %.1f" $name $arrival $target]
  }
}

# Each partition's pin arrival and register window beside the top's own range, at both corners
proc report_partition_branches {partitions} {
  set corners SS
  if {[llength $::fast_libraries]} {
    lappend corners FF
  }
  foreach corner $corners {
    set scene [scene_of $corner]
    lassign [top_arrival_range $scene] low high
    set spread_low $low
    set spread_high $high
    puts [format "Clock branches at %s: top registers and memories %.1f to %.1f ps" $corner $low $high]
    foreach partition $partitions {
      set name [$partition getName]
      set arrival [pin_arrival [get_pins $name/clk] $scene]
      lassign [partition_insertion [view_of $corner] [get_property [get_pins $name/clk] slew_max_rise]] early late
      set spread_low [expr {min($spread_low, $arrival + $early)}]
      set spread_high [expr {max($spread_high, $arrival + $late)}]
      puts [format "Clock branches at %s: %s pin %.1f ps, registers %.1f to %.1f ps" $corner $name $arrival \
        [expr {$arrival + $early}] [expr {$arrival + $late}]]
    }
    puts [format "Clock branches at %s: all registers within %.1f ps" $corner [expr {$spread_high - $spread_low}]]
  }
}
