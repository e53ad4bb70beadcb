# Scan chains ordered by the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

proc scan_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  return $net
}

# The net on a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $name]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Removes buffers and tie cells that drive nothing, starting from one net
proc sweep_constant {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
    set upstream NULL
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A lockup latch between two nets, clocked by the launching side's clock net. It is open while that
# clock is low, so the next flop takes the data half a cycle after it was launched whatever the skew
# between the two clocks.
proc lockup_latch {name data clock x y} {
  set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set out [scan_net ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# Scan flops and their clocks
set domain {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} continue
  if {![dict exists $domain $name]} {
    error "scan flop $name has no clock"
  }
  lappend flops [list $inst {*}[location $inst] [dict get $domain $name]]
}
set flop_count [llength $flops]
puts "Scan: $flop_count flops, $scan_chains chains"

# Order within one segment: a U from the east edge, west along its lower half and back east along its
# upper half, so both ends of the segment face the east edge
proc u_order {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $members $half end]]
  concat $lower $upper
}

# Splits an ordered list into count runs whose lengths differ by one at most
proc equal_runs {members count} {
  set runs {}
  set total [llength $members]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend runs [lrange $members $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Wires one run of flops from a net; latches where the clock changes. Returns the last data net and
# the clock net of the last flop.
proc thread {run data chain} {
  set previous_clock ""
  set clock_net NULL
  set index 0
  foreach member $run {
    lassign $member inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set data [lockup_latch scan_lockup_${chain}_$index $data $clock_net $x $y]
    }
    [$inst findITerm SI] connect $data
    set data [pin_net [$inst findITerm QN] scan_q_[string map {. _ / _} [$inst getName]]]
    set clock_net [[$inst findITerm CLK] getNet]
    set previous_clock $clock
    incr index
  }
  list $data $clock_net
}

# Puts a flop that ends a run on a synchronizer's first stage one place earlier
proc off_synchronizer_end {run} {
  set last [lindex $run end]
  if {[string match *q_meta* [[lindex $last 0] getName]] && [llength $run] > 1} {
    set run [lreplace $run end-1 end $last [lindex $run end-1]]
  }
  return $run
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# The output port leaves its constant driver and joins the chain's last net
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  sweep_constant $old
}

if {[llength $scan_blocks] == 0} {
  # Partition: bands of equal flop count from south to north, each a U from the east edge; chain i
  # takes the band at the height of its scan_in pin
  set bands [equal_runs [lsort -integer -index 2 $flops] $scan_chains]
  set pins {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    set pin [$block findBTerm scan_in\[$i\]]
    lassign [$pin getFirstPinLocation] found x y
    lappend pins [list $i $y]
  }
  set band_index 0
  foreach pin [lsort -integer -index 1 $pins] {
    set chain [lindex $pin 0]
    set run [off_synchronizer_end [u_order [lindex $bands $band_index]]]
    lassign [thread $run [port_net scan_in\[$chain\]] $chain] data clock_net
    drive_port scan_out\[$chain\] $data
    puts "Scan chain $chain: [llength $run] flops"
    incr band_index
  }
} else {
  # Top: flops by clock, then west to east, cut into equal segments; the western segments serve the
  # western partitions. Each segment runs east to west within each clock, so that a clock changes
  # at most once per segment.
  set ordered [lsort -index 3 [lsort -integer -index 1 $flops]]
  set runs [equal_runs $ordered $scan_chains]
  set runs [lsort -integer -index 1 [lmap run $runs {
    list $run [expr {[tcl::mathop::+ 0 {*}[lmap member $run { lindex $member 1 }]] / max(1, [llength $run])}]
  }]]
  set runs [lmap entry $runs { lindex $entry 0 }]
  set chain 0
  foreach partition $scan_blocks {
    set instance [$block findInst $partition]
    set partition_clock [[$instance findITerm clk] getNet]
    for {set segment 0} {$segment < $scan_block_segments} {incr segment} {
      set run [lindex $runs $chain]
      set run [lsort -index 3 [lsort -integer -decreasing -index 1 $run]]
      lassign [thread $run [port_net scan_in\[$chain\]] $chain] data clock_net

      # entry lockup latch beside the partition's scan_in pin
      set entry_pin [$instance findITerm scan_in\[$segment\]]
      set box [$entry_pin getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set old [$entry_pin getNet]
      $entry_pin disconnect
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      set data [lockup_latch scan_lockup_entry_$chain $data $clock_net $x $y]
      $entry_pin connect $data

      # The exit lockup latch stands in the east column beside scan_out, not inside the partition, so
      # that the long wire back from the western partitions gets a whole shift cycle
      set exit_pin [$instance findITerm scan_out\[$segment\]]
      set exit_net [pin_net $exit_pin scan_exit_${chain}]
      set port [$block findBTerm scan_out\[$chain\]]
      lassign [$port getFirstPinLocation] found x y
      set die_x [[$block getDieArea] xMax]
      set data [lockup_latch scan_lockup_exit_$chain $exit_net $partition_clock [expr {$die_x - 4 * $dbu}] $y]
      drive_port scan_out\[$chain\] $data
      puts "Scan chain $chain: [llength $run] top flops, $partition segment $segment"
      incr chain
    }
  }
}
