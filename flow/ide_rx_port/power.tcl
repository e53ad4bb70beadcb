# Port partition supply sources for the drop analysis

# The partition is fed over its M5 supply pins, as its parent joins them; a point every
# 2 um along each pin stands for that
set source_layer M5
proc supply_sources {net} {
  set points {}
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        for {set y [expr {[$box yMin] / double($dbu) + 1.0}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 2.0}]} {
          lappend points [list $x $y 0.1 0.7]
        }
      }
    }
  }
  return $points
}
