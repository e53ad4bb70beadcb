# Routed timing and figures of a level at one corner, every mode, on the extracted parasitics

source $::env(FLOW_DIR)/lib/setup.tcl
set corner $::env(CORNER)

# Parasitics once every mode has its scene, so that all of them are annotated; the constraints are
# read again on them, so that the port budgets count from the extracted tree
read_db $out_dir/final.odb
set clock_tree_built 1
read_all_modes
read_spef $out_dir/final.spef
read_all_modes

set report $out_dir/reports/final_$corner.rpt
file mkdir [file dirname $report]
set channel [open $report w]

proc section {title text} {
  puts $::channel "== $title"
  puts $::channel [string trimright $text]
  puts $::channel ""
}

# Slack of every mode
set rows [list [format "%-8s %10s %12s %10s %12s" mode "setup wns" "setup tns" "hold wns" "hold tns"]]
foreach mode $modes {
  lappend rows [format "%-8s %10s %12s %10s %12s" $mode \
    [format %.1f [worst_slack -max -scene $mode]] [format %.1f [total_negative_slack -max -scene $mode]] \
    [format %.1f [worst_slack -min -scene $mode]] [format %.1f [total_negative_slack -min -scene $mode]]]
}
section "slack at $corner, ps" [join $rows \n]

foreach mode $modes {
  with_output_to_variable text {
    report_checks -scenes $mode -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
    report_checks -scenes $mode -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
  }
  section "worst paths, $mode" $text
}

# Clock arrival at a clock pin, midway between early and late, in ps
proc arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock skew in the main mode: flops only, so clock gates, memories and partitions, whose
# pins the tree reaches early on purpose, are left out
set main [lindex $modes 0]
set block [ord::get_db_block]
set rows {}
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set time [arrival [get_full_name $pin] $main]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} continue
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend rows [format "%-8s %6d flops, arrival %.1f to %.1f ps, skew %.1f ps" [get_name $clock] [llength $times] $low $high [expr {$high - $low}]]
}
with_output_to_variable text {
  report_clock_latency -scenes $main -digits 1
}
section "register clock arrival ($main)" "[join $rows \n]\n\n$text"

# Memories against the flops that launch into them, and hardened partitions' clock pins
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set clock_pins {}
  foreach pin {clk rclk wclk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend clock_pins $pin
    }
  }
  set pin_times [lmap pin $clock_pins { arrival $name/$pin $main }]
  if {![string match fake* [$master getName]]} {
    lappend rows [format "%-48s %s clock pin %s ps" $name [$master getName] [join $pin_times /]]
    continue
  }
  set launch {}
  foreach start [get_fanin -flat -startpoints_only -to [get_pins -filter "direction == input" $name/*]] {
    if {[catch {$start instance} sta_inst] || [get_property $start direction] ne "input"} continue
    if {![string match *DF* [get_property $sta_inst ref_name]]} continue
    set time [arrival [get_full_name $start] $main]
    if {$time ne ""} {
      lappend launch $time
    }
  }
  if {[llength $launch] == 0 || [lindex $pin_times 0] eq ""} {
    lappend rows [format "%-48s clock %s ps, launching flops not timed" $name [join $pin_times /]]
    continue
  }
  set mean [expr {[tcl::mathop::+ 0 {*}$launch] / [llength $launch]}]
  lappend rows [format "%-48s clock %s ps, %d launching flops at %.1f ps mean (%.1f to %.1f), offset %+.1f ps" \
    $name [join $pin_times /] [llength $launch] $mean [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] \
    [expr {[lindex $pin_times 0] - $mean}]]
}
section "macro clock pins ($main)" [join $rows \n]

# Cells: thresholds and hold buffers
# Hold buffers are the cells that the repairs after the tree added for hold; they carry the
# repair's name prefix.
set hold_buffer_pattern hold*
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
section "cells" [join [list \
  "standard cells $cells (no taps or fill), [format %.0f $cell_area] um2" \
  "SLVT $slvt cells, [format %.1f [expr {100.0 * $slvt / $cells}]]%" \
  "hold buffers $hold_cells, [format %.0f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of cell area"] \n]

# Routing: signal wire and the router's last violations
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set length [$wire getLength]
  set total [expr {$total + $length}]
}
set violations 0
if {[file exists $out_dir/reports/route_drc.rpt]} {
  set file [open $out_dir/reports/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string tolower [string trim $line]]]} {
      incr violations
    }
  }
  close $file
}
section "routing" [join [list \
  "signal wire [format %.0f [expr {$total / double($dbu)}]] um" \
  "router violations $violations"] \n]
close $channel
puts "Report: $report"
