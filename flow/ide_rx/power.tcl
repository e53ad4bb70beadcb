# Top supply sources for the drop analysis

# Bumps on a 50 um grid, VDD and VSS in a checkerboard, each a 16 um pad over the M9 straps
set source_layer M9
proc supply_sources {net} {
  set points {}
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  for {set column 0} {25.0 + 50.0 * $column < $width} {incr column} {
    for {set row 0} {25.0 + 50.0 * $row < $height} {incr row} {
      set is_vdd [expr {($column + $row) % 2 == 0}]
      if {($net eq "VDD") == $is_vdd} {
        lappend points [list [expr {25.0 + 50.0 * $column}] [expr {25.0 + 50.0 * $row}] 16 0.7]
      }
    }
  }
  return $points
}
