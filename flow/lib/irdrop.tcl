# Static drop of the power grid on a placed stage, at the typical corner
# Cell power comes from the constraints' activity defaults; each macro draws the specification's
# figure at 1.25 times full load, and a hardened partition its own run's total.

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/$level/power.tcl
set stage $::env(STAGE)

read_db $out_dir/$stage.odb
read_mode func
load_wire_rc
estimate_parasitics -placement
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro and partition powers, in watts
set macro_watts {fakeram_256x128 0.006 fakeram_256x64 0.004 fakeregfile_128x64 0.002 fakeram7_64x21 0.001}
if {[info exists ::env(BLOCK_POWER)] && $::env(BLOCK_POWER) ne ""} {
  dict set macro_watts $::env(BLOCK_MASTER) $::env(BLOCK_POWER)
}
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}

set report $out_dir/reports/${stage}_irdrop.rpt
file mkdir [file dirname $report]
set channel [open $report w]
with_output_to_variable power_text { report_power }
puts $channel $power_text
puts $channel "macro and partition power [format %.2f [expr {$macro_total * 1000}]] mW"

# The level's total, for its parent's analysis: cells as timed, macros at the figures above
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> macro_timed
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_timed
set level_total [expr {$total_timed - $macro_timed + $macro_total}]
puts $channel "level total [format %.2f [expr {$level_total * 1000}]] mW"
set file [open $out_dir/reports/${stage}_power.txt w]
puts $file $level_total
close $file

# Feed points: the level's supply sources (bumps at the top, the M5 supply pins of a partition),
# also listed as the sign-off configuration's power sources. Sign-off takes points that lie on the
# net's own wires, each a square as wide as the wire. A pad feeds the whole length of every strap
# of its net that it covers, so each source gives a row of such squares along each strap under the
# pad, abutting, from one end of the covered length to the other. A single point at the middle
# reaches only the grid nodes within that square, and a pad centred between two vias of its strap
# then feeds it from none.
proc strap_points {net x y size} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set half [expr {$size / 2.0}]
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::source_layer} continue
      set x0 [expr {max([$box xMin] / double($dbu), $x - $half)}]
      set x1 [expr {min([$box xMax] / double($dbu), $x + $half)}]
      set y0 [expr {max([$box yMin] / double($dbu), $y - $half)}]
      set y1 [expr {min([$box yMax] / double($dbu), $y + $half)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      set vertical [expr {[$box getDY] > [$box getDX]}]
      if {$vertical} {
        lassign [list $y0 $y1 [expr {($x0 + $x1) / 2.0}]] start end across
      } else {
        lassign [list $x0 $x1 [expr {($y0 + $y1) / 2.0}]] start end across
      }
      set count [expr {max(1, int(ceil(($end - $start) / $width)))}]
      set step [expr {$count > 1 ? ($end - $start - $width) / ($count - 1) : 0.0}]
      for {set index 0} {$index < $count} {incr index} {
        set along [expr {$count > 1 ? $start + $width / 2.0 + $index * $step : ($start + $end) / 2.0}]
        if {$vertical} {
          lappend points [list $across $along]
        } else {
          lappend points [list $along $across]
        }
      }
    }
  }
  return $points
}
set listing [open $out_dir/reports/${stage}_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach source [supply_sources $net] {
    lassign $source x y size
    set on_straps [strap_points $net $x $y $size]
    if {[llength $on_straps] == 0} {
      error "$net source at $x $y crosses no $source_layer strap of its net"
    }
    foreach point $on_straps {
      lappend points [format {["%s", %.3f, %.3f]} $source_layer {*}$point]
    }
  }
  puts $listing "sources.$net = \[[join $points {, }]\]"
}
close $listing
foreach net {VDD VSS} {
  set sources $out_dir/reports/${stage}_$net.vsrc
  set file [open $sources w]
  foreach point [supply_sources $net] {
    puts $file [join $point ", "]
  }
  close $file
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $out_dir/reports/${stage}_$net.voltage.csv
  }
  puts $channel $text
}
close $channel
puts "Report: $report"
