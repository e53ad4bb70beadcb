# Partition database over its layout limits, made from its good final database
# Every cell that has an SLVT twin takes it, and hold buffers of a quarter of the cells' area are
# added at the core's corner, which also lifts the utilization over its band.

read_db $::env(GOOD_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Cells, their area and the last hold buffer's number
set cells {}
set cell_area 0
set last_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number > $last_hold} {
    set last_hold $number
  }
}

# SLVT twins
set swapped 0
foreach inst $cells {
  if {[$inst isDoNotTouch]} continue
  if {![regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of [llength $cells] cells to SLVT"

# Hold buffers
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set count [expr {int(ceil(0.25 * $cell_area / ([$buffer getWidth] * [$buffer getHeight])))}]
for {set number 1} {$number <= $count} {incr number} {
  set inst [odb::dbInst_create $block $buffer hold[expr {$last_hold + $number}]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count hold buffers after hold$last_hold"

write_db $::env(BAD_DATABASE)
