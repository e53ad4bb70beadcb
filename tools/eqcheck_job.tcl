# Job file of eqcheck: the reference written from the RTL against a netlist of the flow

set options {
  -top ""
  -reference ""
  -netlist ""
  -libs ""
  -clocks ""
  -constants ""
  -hints ""
  -findings ""
  -budget 1800
  -threads 4
}
if {[llength $argv] % 2 != 1} {
  puts stderr "usage: tclsh eqcheck_job.tcl -option value .. JOB"
  exit 1
}
set job [lindex $argv end]
foreach {name value} [lrange $argv 0 end-1] {
  if {![dict exists $options $name]} {
    puts stderr "unknown option $name"
    exit 1
  }
  dict set options $name $value
}
foreach name {-top -reference -netlist -libs -clocks} {
  if {[dict get $options $name] eq ""} {
    puts stderr "$name is required"
    exit 1
  }
}

proc quoted {text} {
  return "'$text'"
}

proc yaml_list {items} {
  return "\[[join [lmap item $items {quoted $item}] {, }]\]"
}

# An x or an undriven net of the reference (a read past a table's end, say) may take any value in
# the netlist, as synthesis is free to choose it there
set golden_x free
# Paths in the job count from its own folder, where eqcheck runs
if {[dict get $options -findings] ne ""} {
  set channel [open [file join [file dirname $job] [dict get $options -findings]]]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
  close $channel
}

set boxes [dict get $options -reference].boxes
set lines {}
lappend lines "input_paths:"
lappend lines "  - [yaml_list [list [dict get $options -reference] $boxes]]"
lappend lines "  - [yaml_list [list [dict get $options -netlist] $boxes]]"
lappend lines "verilog_design1_top: [quoted [dict get $options -top]]"
lappend lines "verilog_design2_top: [quoted [dict get $options -top]]"
lappend lines "liberty_files: [yaml_list [dict get $options -libs]]"
lappend lines "mode: replace"
lappend lines "golden_x: $golden_x"
lappend lines "coarse_cells: true"
lappend lines "clock: [yaml_list [dict get $options -clocks]]"

# Several clocks: glitches and crossings between them are left to the sign-off's crossing check
if {[llength [dict get $options -clocks]] > 1} {
  lappend lines "control_rule: off"
}

# Held inputs, such as the scan enable in functional mode
if {[dict size [dict get $options -constants]] > 0} {
  set pairs [lmap {name value} [dict get $options -constants] {string cat "$name: $value"}]
  lappend lines "constants: {[join $pairs {, }]}"
}

if {[dict get $options -hints] ne ""} {
  lappend lines "hints: [yaml_list [dict get $options -hints]]"
}
lappend lines "budget_wall_s: [dict get $options -budget]"
lappend lines "threads: [dict get $options -threads]"
lappend lines "report_json: 'report.json'"

set channel [open $job w]
puts $channel [join $lines \n]
close $channel
