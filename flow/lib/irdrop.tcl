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
# also listed as the sign-off configuration's power sources
set listing [open $out_dir/reports/${stage}_sources.toml w]
foreach net {VDD VSS} {
  set points [lmap point [supply_sources $net] { format {["%s", %.3f, %.3f]} $source_layer {*}[lrange $point 0 1] }]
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
