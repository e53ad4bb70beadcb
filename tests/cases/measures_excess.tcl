# Partition database over its layout limits, made from its good final database
# Every cell that has an SLVT twin takes it, and cells of a quarter of the cells' area are added at
# the core's corner, which lifts the utilization over its band. Of those, hold buffers named as hold
# repair names them bring hold cells to about 7% of the cells' area, and delay cells named as the
# top's ECO stage names them (hold_branch) add 7% more, so the hold item fails only if the measure
# counts the ECO stage's delay cells. The rest are plain buffers.

read_db $::env(GOOD_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Cells, their area, the hold cells' area and the last hold buffer's number
set cells {}
set cell_area 0
set hold_area 0
set last_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend cells $inst
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(_end|_branch)?[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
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

# Added cells: hold buffers, delay cells and plain buffers, in that order
proc add_cells {master_name prefix first area} {
  set master [[ord::get_db] findMaster $master_name]
  set core [[ord::get_db_block] getCoreArea]
  set count [expr {int(ceil(double($area) / ([$master getWidth] * [$master getHeight])))}]
  for {set number $first} {$number < $first + $count} {incr number} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $prefix$number]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "added $count $master_name as $prefix$first to $prefix[expr {$first + $count - 1}]"
  return [expr {$count * [$master getWidth] * [$master getHeight]}]
}

set total [expr {1.25 * $cell_area}]
set hold_added [add_cells BUFx4_ASAP7_75t_R hold [expr {$last_hold + 1}] [expr {max(0.0, 0.07 * $total - $hold_area)}]]
set delay_added [add_cells HB2xp67_ASAP7_75t_R hold_branch 1 [expr {0.07 * $total}]]
add_cells BUFx4_ASAP7_75t_R excess_buffer 1 [expr {$total - $cell_area - $hold_added - $delay_added}]

write_db $::env(BAD_DATABASE)
