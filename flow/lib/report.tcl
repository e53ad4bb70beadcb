# Timing and size report of one saved stage in one mode, at the slow corner

source $::env(FLOW_DIR)/lib/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)

read_db $out_dir/$stage.odb
read_mode $mode
load_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "groute"} {
  read_guides $out_dir/groute.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $out_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
set channel [open $report w]

proc captured {script} {
  with_output_to_variable text {uplevel #0 $script}
  return $text
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc section {title text} {
  puts $::channel "== $title"
  puts $::channel [string trimright $text]
  puts $::channel ""
}

section "setup and hold ($mode, slow corner, ideal clocks)" [join [list \
  "wns [ps [sta::worst_slack_cmd max]] ps" \
  "tns [ps [sta::total_negative_slack_cmd max]] ps" \
  "hold wns [ps [sta::worst_slack_cmd min]] ps" \
  "failing setup endpoints [sta::endpoint_violation_count max]"] \n]
section "worst setup paths" [captured {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
}]
section "worst hold paths" [captured {
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
}]
section "constraint check" [captured {
  check_setup -verbose
}]
# Size, thresholds and utilization
set block [ord::get_db_block]
set scan_blocks_masters [lsort -unique [lmap partition $scan_blocks { [[$block findInst $partition] getMaster] getName }]]
set dbu [$block getDefUnits]
set counts {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
  if {[$master getName] in $scan_blocks_masters} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> threshold]} {
    dict incr counts $threshold
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) ** 2}]
section "size" [join [list \
  "standard cells $cells (taps included), [format %.0f $cell_area] um2" \
  "macros [format %.0f $macro_area] um2, partitions [format %.0f $partition_area] um2, core [format %.0f $core_area] um2" \
  "utilization [format %.1f [expr {100 * ($cell_area + $macro_area + $partition_area) / $core_area}]]%, outside the partitions [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_area - $partition_area)}]]%" \
  "threshold RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]% SLVT)"] \n]
# Scan: stitched flops, lockup latches and the scan_en tree's first level
set scan_flops 0
set stitched 0
set latches 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match DLL* $name]} {
    incr latches
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
section "scan" [join [list \
  "scan flops $scan_flops, stitched $stitched, lockup latches $latches" \
  "scan_en port drives [llength [$scan_enable getITerms]] pins"] \n]
close $channel
puts "Report: $report"
