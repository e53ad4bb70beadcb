# Clock tree steps shared by the levels

# Clock pins off the tree
# The named pins of each instance leave their clock net before the tree is built, and come back
# on a branch of their own once it stands. Returns, by instance, the pins and the nets they left.
proc hold_off_tree {insts pins} {
  set held {}
  foreach inst $insts {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend held [$inst getName] [list $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $held
}

proc memory_insts {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fake* [$master getName]]} {
      lappend memories $inst
    }
  }
  return $memories
}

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

proc memories_onto_tree {memories} {
  set block [ord::get_db_block]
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
}

# Arrival at a pin, midway between its early and late rising times, in the first mode
proc rise_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene [lindex $::modes 0] -digits 3 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] && [string is double -strict $early]
      && [string is double -strict $late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_flop_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match *DF* [get_property [$pin instance] ref_name]]} continue
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$total / max(1, $count)}
}
