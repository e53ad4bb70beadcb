# Pin positions by edge and port group, and each clock's arrival at the top's own registers, at one
# corner, for the integration notes

set_thread_count $::env(THREADS)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set report [open $::env(REPORT) w]
puts $report "# [$block getName] at $::env(CORNER), from $::env(DATABASE)"

# Pins
# A pin's edge is the die edge nearest its shape; its position runs along that edge.
set groups {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
    south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [expr {($edge in {west east} ? $y : $x) / double($unit)}]
  set layers {}
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[regexp {^(rx|sw)([0-3])_} $name -> prefix port]} {
    set group "${prefix}${port}_"
  } elseif {[regexp {^(cx|reg)_} $name -> prefix]} {
    set group "${prefix}_"
  } else {
    regsub {\[\d+\]$} $name {} group
  }
  dict lappend groups "$edge $group" [list $position [lsort -unique $layers]]
}
foreach key [lsort [dict keys $groups]] {
  set pins [dict get $groups $key]
  set positions [lmap pin $pins { lindex $pin 0 }]
  set layers [lsort -unique [concat {*}[lmap pin $pins { lindex $pin 1 }]]]
  puts $report [format "pins %-6s %-12s %4d from %8.1f to %8.1f um on %s" {*}$key [llength $pins] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] [join $layers ,]]
}

# Clock arrivals at the top's own flops and latches
# Partitions and memories are left out; a pin's time is midway between its early and late
# arrival of the clock's rising edge.
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "ide_rx_port" || [string match fake* $master]} continue
    with_output_to_variable text {
      report_arrival -digits 3 $pin
    }
    set at [string first "($clock_name ^) " $text]
    if {$at < 0} {
      error "no arrival of $clock_name at [get_full_name $pin]"
    }
    set row [lindex [split [string range $text $at end] \n] 0]
    if {![regexp {[rf] (-?[\d.]+):(-?[\d.]+)} $row -> early late]} {
      error "unread arrival at [get_full_name $pin]: $row"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    error "no register on $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "clock %-8s %5d pins, mean %6.1f ps, from %6.1f to %6.1f ps" $clock_name [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $report
