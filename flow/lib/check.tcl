# Checks of a saved stage in one mode: every endpoint constrained, every constraint matching
# something, macros legal, every supply pin on the grid. Exits 1 on the first kind that fails.

source $::env(FLOW_DIR)/lib/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set failures {}

read_db $out_dir/$stage.odb

# Queries of the constraints that find nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_mode $mode
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::check_$query $query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints, inputs without delay and the like
load_wire_rc
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
  lappend failures "constraint check:\n$setup_text"
}

# Macros: placed, fixed, upright or mirrored about the vertical axis, on the grid, inside the core
# and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name stands [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# Supplies: every supply pin on a supply net, and each net one connected grid (the top has no supply
# pins of its own: its bumps feed it)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 50] {
    puts "CHECK FAIL $failure"
  }
  puts "CHECK FAIL: [llength $failures] problems in $level $stage $mode"
  exit 1
}
puts "CHECK PASS: $level $stage $mode"
