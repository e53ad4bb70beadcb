# Scan flops in place of the functional flops, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Every rising-edge flop without an asynchronous control becomes the SDFH of the same drive and
# threshold, under the same name. ASAP7's SDFH has only QN, like the DFFHQN that synthesis maps to,
# so the functional output is unchanged and the scan path through each flop inverts. The flops of
# the TAP and of the reset synchronizers have an asynchronous clear (DFFASRHQN), have no scan twin
# and stay as they are, as do the flops that the level's settings keep off the chains. SE joins
# scan_en here; SI is wired when the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # a new instance leaves the placement group of the old one, so carry it over
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"
