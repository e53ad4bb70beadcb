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

# Order within one segment: a serpentine of horizontal strips from the south, the first strip run
# westward from the east edge. The strip height balances the vertical steps within a strip (a third
# of its height on average) against the horizontal steps between neighbours (the inverse of the
# flop density times the height): h = sqrt(3 A / n) for n flops over an area A. An even number of
# strips brings the segment's end back to the east edge.
proc strip_count {members} {
  set count [llength $members]
  if {$count < 4} {
    return 1
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {sqrt(3.0 * $width * $height / $count)}]
  expr {max(2, 2 * round($height / $strip / 2.0))}
}

proc serpentine {members} {
  set strips [equal_runs [lsort -integer -index 2 $members] [strip_count $members]]
  set order {}
  set westward 1
  foreach strip $strips {
    if {$westward} {
      lappend order {*}[lsort -integer -decreasing -index 1 $strip]
    } else {
      lappend order {*}[lsort -integer -index 1 $strip]
    }
    set westward [expr {!$westward}]
  }
  return $order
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

# A synchronizer's first stage may drive only its second stage and the next scan input, so it neither
# ends a run nor stands before a lockup latch: it changes places with the nearest flop before it that
# has the same clock and is no first stage
proc is_first_stage {member} {
  string match *q_meta* [[lindex $member 0] getName]
}

proc off_synchronizer_ends {run} {
  set count [llength $run]
  for {set i 1} {$i < $count} {incr i} {
    set member [lindex $run $i]
    set clock [lindex $member 3]
    set at_end [expr {$i == $count - 1 || [lindex $run [expr {$i + 1}] 3] ne $clock}]
    if {!$at_end || ![is_first_stage $member]} continue
    for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $run $j 3] eq $clock} {incr j -1} {
      if {![is_first_stage [lindex $run $j]]} {
        set run [lreplace $run $i $i [lindex $run $j]]
        set run [lreplace $run $j $j $member]
        break
      }
    }
  }
  return $run
}

# A run whose flops of one clock are all synchronizer first stages would end that clock's part of
# its chain on one, whatever their order: one of them changes places with the nearest flop of the
# same clock in a neighbouring run that keeps another flop of that clock which is no first stage, so
# the runs keep their lengths
proc share_first_stages {runs} {
  set count [llength $runs]
  for {set r 0} {$r < $count} {incr r} {
    set run [lindex $runs $r]
    foreach clock [lsort -unique [lmap member $run { lindex $member 3 }]] {
      set group [lsearch -all -inline -index 3 -exact $run $clock]
      if {[llength [lsearch -all -inline -not [lmap member $group { is_first_stage $member }] 1]]} continue
      set stage [lindex $group end]
      set best ""
      foreach n [list [expr {$r - 1}] [expr {$r + 1}]] {
        if {$n < 0 || $n >= $count} continue
        set others {}
        set index 0
        foreach member [lindex $runs $n] {
          if {[lindex $member 3] eq $clock && ![is_first_stage $member]} {
            lappend others [list $index [expr {abs([lindex $member 1] - [lindex $stage 1]) + abs([lindex $member 2] - [lindex $stage 2])}]]
          }
          incr index
        }
        if {[llength $others] < 2} continue
        set nearest [lindex [lsort -integer -index 1 $others] 0]
        if {$best eq "" || [lindex $nearest 1] < [lindex $best 2]} {
          set best [list $n [lindex $nearest 0] [lindex $nearest 1]]
        }
      }
      if {$best eq ""} {
        error "scan: run $r holds only synchronizer first stages of $clock and no neighbour can share"
      }
      lassign $best n index
      set neighbour [lindex $runs $n]
      set partner [lindex $neighbour $index]
      set at [lsearch -exact $run $stage]
      set run [lreplace $run $at $at $partner]
      lset runs $n [lreplace $neighbour $index $index $stage]
      lset runs $r $run
      puts "Scan: [[lindex $stage 0] getName] moves to run $n, [[lindex $partner 0] getName] to run $r"
    }
  }
  return $runs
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
  # Partition: bands of equal flop count from south to north, each a serpentine from the east edge; chain i
  # takes the band at the height of its scan_in pin
  set bands [equal_runs [lsort -integer -index 2 $flops] $scan_chains]
  set bands [share_first_stages $bands]
  set pins {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    set pin [$block findBTerm scan_in\[$i\]]
    lassign [$pin getFirstPinLocation] found x y
    lappend pins [list $i $y]
  }
  set band_index 0
  foreach pin [lsort -integer -index 1 $pins] {
    set chain [lindex $pin 0]
    set run [off_synchronizer_ends [serpentine [lindex $bands $band_index]]]
    lassign [thread $run [port_net scan_in\[$chain\]] $chain] data clock_net
    drive_port scan_out\[$chain\] $data
    puts "Scan chain $chain: [llength $run] flops"
    incr band_index
  }
} else {
  # Top: flops by clock, then west to east, cut into equal segments; the western segments serve the
  # western partitions. Each segment takes its flops clock by clock, each clock's flops as a
  # serpentine, so that the clock changes as seldom as the segment's clocks allow.
  set ordered [lsort -index 3 [lsort -integer -index 1 $flops]]
  set runs [equal_runs $ordered $scan_chains]
  set runs [share_first_stages $runs]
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
      set ordered_run {}
      foreach clock [lsort -unique [lmap member $run { lindex $member 3 }]] {
        lappend ordered_run {*}[serpentine [lsearch -all -inline -index 3 -exact $run $clock]]
      }
      set run [off_synchronizer_ends $ordered_run]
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
