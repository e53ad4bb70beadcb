# Partition layout that breaks the floorplan and scan targets, made from a good placed layout
# Four faults, each for one item of the target check: a receive pin on the north edge, the
# replay-state macro turned on its side, one scan flop cut out of its chain, and a signal wire
# on M6.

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
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Receive pin on the north edge
set pin [lindex [lsort [lmap port [get_ports rx_*] { get_name $port }]] 0]
set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set width [expr {([$box xMax] - [$box xMin]) / double([$block getDefUnits])}]
set height [expr {([$box yMax] - [$box yMin]) / double([$block getDefUnits])}]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
set y [expr {[$die yMax] / double([$block getDefUnits]) - $height / 2}]
place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
puts "moved $pin to the north edge"

# Replay-state macro on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus $status
    puts "turned [$inst getName] to R90"
  }
}

# One scan flop out of its chain: the next flop takes its scan input instead
set cut ""
foreach inst [$block getInsts] {
  if {$cut ne "" || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$scan_input eq "NULL" || $output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {$cut eq "" && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_input
      [$inst findITerm SI] disconnect
      set cut [$inst getName]
    }
  }
}
puts "cut $cut out of its chain"

# Signal wire on M6 along the moved pin's net
set net [[$block findBTerm $pin] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
set dbu [$block getDefUnits]
$encoder addPoint [expr {round($x * $dbu)}] [expr {round(($y - 10.0) * $dbu)}]
$encoder addPoint [expr {round($x * $dbu)}] [expr {round(($y - 2.0) * $dbu)}]
$encoder end
puts "routed [$net getName] on M6"

write_def $::env(BAD_LAYOUT)
