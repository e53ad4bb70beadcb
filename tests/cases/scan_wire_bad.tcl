# Partition layout whose chains hop between far ends of the block, routed again for the scan wire check
# Each chain's flops are rethreaded from west-most to east-most and back in turn, so nearly every
# stitch crosses the partition, and the global route is redone on the new nets. The crossing chains
# overflow every channel, so the route is taken after two rounds, as it stands: only its length counts.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_LAYOUT)

set block [ord::get_db_block]

# The next element of a chain from a net: a scan flop's SI or a lockup latch's D
proc next_on_chain {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list latch $inst]
    }
  }
  return {}
}

# Far-apart order: west-most, east-most, next west-most and so on
proc far_apart {flops} {
  set flops [lsort -integer -index 1 $flops]
  set order {}
  while {[llength $flops] > 0} {
    lappend order [lindex $flops 0]
    set flops [lrange $flops 1 end]
    if {[llength $flops] > 0} {
      lappend order [lindex $flops end]
      set flops [lrange $flops 0 end-1]
    }
  }
  return $order
}

set chain 0
while {[set port [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  set flops {}
  set net [$port getNet]
  while {[set next [next_on_chain $net]] ne ""} {
    lassign $next kind inst
    if {$kind eq "flop"} {
      lappend flops [list $inst {*}[$inst getLocation]]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }

  # Lockup latches drop out of the rethreaded chain
  set data [$port getNet]
  foreach member [far_apart $flops] {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $data
    set data [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm scan_out\[$chain\]]
  $out disconnect
  $out connect $data
  puts "chain $chain: [llength $flops] flops in far-apart order"
  incr chain
}

set_routing_layers -signal M2-M5 -clock M4-M5
global_route -guide_file $::env(BAD_GUIDE) -allow_congestion -congestion_iterations 2
write_def $::env(BAD_LAYOUT)
