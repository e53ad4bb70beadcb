# How long scan_en must settle before a capture edge and hold after it, at one corner, with both
# levels linked cell by cell, for the tester's figures in the integration notes

# The capture mode holds scan_en by case analysis, so here it is freed and given an input delay of
# zero against each capture clock in turn. A setup slack S against period P then means that scan_en
# must settle P - S before the edge at the clock port, and a hold slack H < 0 that it must hold -H
# after it. Uncertainty and derates stay as the constraints and the memories' views give them.
set mode capture

foreach name {LIBS TOP PARTITION SDC TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF CORNER REPORT THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set_thread_count $::env(THREADS)
foreach file $::env(LIBS) {
  read_liberty $file
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)
set partitions [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] { get_full_name $cell }]
if {[llength $partitions] == 0} {
  error "no instance of $::env(PARTITION)"
}

set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)
read_spef $::env(TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(PARTITION_SPEF)
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set report [open $::env(REPORT) w]
puts $report "# scan_en against each capture clock at $::env(CORNER), $::env(TOP) with [llength $partitions] partitions"
foreach clock_name {clk_core clk_reg} {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  unset_input_delay [get_ports scan_en]
  set_input_delay 0 -clock $clock [get_ports scan_en]
  set endpoints [all_registers -clock $clock -data_pins]

  set late [find_timing_paths -from [get_ports scan_en] -to $endpoints -path_delay max]
  set early [find_timing_paths -from [get_ports scan_en] -to $endpoints -path_delay min]
  if {[llength $late] == 0 || [llength $early] == 0} {
    error "no path from scan_en to the registers of $clock_name"
  }
  set setup_slack [get_property [lindex $late 0] slack]
  set hold_slack [get_property [lindex $early 0] slack]
  set late_end [get_full_name [get_property [lindex $late 0] endpoint]]
  set early_end [get_full_name [get_property [lindex $early 0] endpoint]]
  puts $report [format "%s settle %.0f ps before the edge (setup slack %.1f ps at %s)" $clock_name \
    [expr {$period - $setup_slack}] $setup_slack $late_end]
  puts $report [format "%s hold %.0f ps after the edge (hold slack %.1f ps at %s)" $clock_name \
    [expr {max(0.0, -$hold_slack)}] $hold_slack $early_end]
}
close $report
