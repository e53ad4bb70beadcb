# Setup slack of the top at its register endpoints and at its output ports, one mode at one corner

# The exit lockup latches of the scan chains borrow time, so the worst setup slack of the whole top
# reads 0.0 ps in every mode with a 1 ns core clock. Their D pins are reported here but not judged,
# and the registers, clock gates and outputs each get their own figure. Recovery at the asynchronous
# set and clear pins is left to the sign-off.
set passed 0
set failed 0
set start [clock seconds]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc line {text} {
  puts $text
  puts $::channel $text
  flush $::channel
}

proc result {item pass figure} {
  line "[expr {$pass ? "PASS" : "FAIL"}] $item $figure"
  incr ::[expr {$pass ? "passed" : "failed"}]
}

# A check that can't run fails
proc finish {{message ""}} {
  if {$message ne ""} {
    result run/$::mode/$::corner 0 "not finished: [lindex [split $message \n] 0]"
  }
  line [format "note %s at %s took %d s" $::mode $::corner [expr {[clock seconds] - $::start}]]
  line "$::passed passed, $::failed failed"
  close $::channel
  exit [expr {$::failed > 0 ? 1 : 0}]
}

set mode unknown
set corner unknown
set report [setting REPORT]
file mkdir [file dirname $report]
set channel [open $report w]

if {[catch {
  set mode [setting MODE]
  set corner [setting CORNER]
  set top [setting TOP]
  set netlist [setting NETLIST]
  set parasitics [setting SPEF]
  set sdc [setting SDC]
  set libraries [setting LIBS]
  set uncertainty_limits [setting UNCERTAINTY]
  set ocv [setting OCV]
  set_thread_count [setting THREADS]

  line "# endpoint slack of $top at $corner in $mode"
  foreach {name file} [list netlist $netlist parasitics $parasitics constraints $sdc] {
    if {![file readable $file]} {
      error "cannot read $name $file"
    }
    line "input $name $file [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S]"
  }
  foreach file $libraries {
    if {![file readable $file]} {
      error "cannot read library $file"
    }
  }
  line "input libraries [llength $libraries] files, first [file tail [lindex $libraries 0]], last [file tail [lindex $libraries end]]"

  # Timing views of the corner; the first file gives the units (ps, fF)
  foreach file $libraries {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $top

  # Constraints on the extracted clock tree, as the sign-off reads them
  read_spef $parasitics
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  finish $message
}

# Parasitics
# A driver may lack them only where it drives nothing, such as the spare carry outputs of adders
# and the partitions' unused pins.
if {[catch {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no count of unannotated drivers"
  }
  set loaded {}
  foreach word [split $text] {
    if {[catch {get_pins $word} pin] || [llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend loaded $word
    }
  }
  set figure "$unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
  if {[llength $loaded]} {
    append figure ", first [lindex $loaded 0]"
  }
  result parasitics/$mode/$corner [expr {[llength $loaded] == 0 && $partial == 0}] $figure
} message]} {
  result parasitics/$mode/$corner 0 "not measured: [lindex [split $message \n] 0]"
}

# Uncertainty and derates
# The constraints must carry the limits' uncertainty on every clock and the specification's OCV on
# every cell and net, as the sign-off times them. The tool's own copy of the constraints is read back.
if {[catch {
  set effective [file rootname $report].sdc
  write_sdc $effective
  set file [open $effective]
  set text [read $file]
  close $file

  set derates {}
  foreach {match side value} [regexp -all -inline -line {^set_timing_derate -(early|late) ([\d.]+)$} $text] {
    dict set derates $side $value
  }
  foreach {side expected} [list early [expr {1.0 - $ocv}] late [expr {1.0 + $ocv}]] {
    if {![dict exists $derates $side]} {
      error "no $side derate on every cell and net"
    }
    if {abs([dict get $derates $side] - $expected) > 1e-4} {
      error "$side derate [dict get $derates $side], the specification's OCV gives $expected"
    }
  }

  set limits {}
  foreach entry $uncertainty_limits {
    lassign [split $entry :] name hold setup
    dict set limits $name [list $hold $setup]
  }
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
      error "clock $name is not propagated"
    }
    if {![dict exists $limits $name]} {
      error "clock $name has no uncertainty in the limits"
    }
    lassign [dict get $limits $name] hold setup
    foreach {side expected} [list setup $setup hold $hold] {
      set pattern "^set_clock_uncertainty -$side (\[\\d.\]+) [string map {[ \\[ ] \\]} $name]\$"
      if {![regexp -line $pattern $text -> value]} {
        error "no $side uncertainty on clock $name"
      }
      if {abs($value - $expected) > 1e-3} {
        error "$side uncertainty $value ps on clock $name, the limits give $expected ps"
      }
    }
    lappend clocks [format "%s %g ps %g/%g ps" $name [get_property $clock period] $setup $hold]
  }
  result constraints/$mode/$corner 1 [format "derate %s/%s early/late, clock period and setup/hold uncertainty %s" \
    [dict get $derates early] [dict get $derates late] [join $clocks {, }]]
} message]} {
  result constraints/$mode/$corner 0 "not as the sign-off times them: [lindex [split $message \n] 0]"
}

# Endpoints by kind
# Flops and macros (memories and the partitions' views) share the timer's register list. Latches,
# clock gates and the asynchronous set and clear pins are kept apart.
proc names {pins} {
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

proc without {pins others} {
  set skip [names $others]
  lmap pin $pins { if {[dict exists $skip [get_full_name $pin]]} continue; set pin }
}

if {[catch {
  set asynchronous [all_registers -async_pins]
  set clock_gate_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend clock_gate_pins $pin
    }
  }
  set kinds [dict create \
    registers [without [all_registers -edge_triggered -data_pins] $asynchronous] \
    clock_gates $clock_gate_pins \
    outputs [all_outputs] \
    latches [without [all_registers -level_sensitive -data_pins] $asynchronous] \
    asynchronous $asynchronous]
} message]} {
  finish $message
}

# Worst setup slack of each kind and its path. The pin's slack and the path's must agree.
proc worst {kind pins} {
  set timed 0
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e29} continue
    incr timed
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  if {$worst eq ""} {
    error "none of [llength $pins] $kind endpoints is timed"
  }
  lassign $worst slack pin
  set path ""
  foreach end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $end slack] < [get_property $path slack]} {
      set path $end
    }
  }
  if {$path eq "" || abs([get_property $path slack] - $slack) > 0.05} {
    error "the worst path to [get_full_name $pin] does not give its slack $slack"
  }
  set figure [format "%.1f ps, %d of %d endpoints timed, from %s to %s" $slack $timed [llength $pins] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return [list $slack $figure]
}

set worst_judged ""
set worst_kind ""
set noted {latches "time borrowing, not judged" asynchronous "recovery, left to the sign-off"}
foreach kind {registers clock_gates outputs latches asynchronous} {
  if {[catch {
    lassign [worst $kind [dict get $kinds $kind]] slack figure
    if {[dict exists $noted $kind]} {
      line "note setup/$kind/$mode/$corner $figure ([dict get $noted $kind])"
    } else {
      result setup/$kind/$mode/$corner [expr {$slack >= 0.0}] $figure
    }
    if {$worst_kind eq "" || $slack < $worst_judged} {
      set worst_judged $slack
      set worst_kind $kind
    }
  } message]} {
    if {[dict exists $noted $kind]} {
      line "note setup/$kind/$mode/$corner not measured: [lindex [split $message \n] 0]"
    } else {
      result setup/$kind/$mode/$corner 0 "not measured: [lindex [split $message \n] 0]"
    }
  }
}

# No endpoint of another kind may be worse than all of these
if {[catch {
  set design_worst [expr {[worst_slack -max] + 0.0}]
  if {$worst_kind eq ""} {
    error "no kind measured"
  }
  set pass [expr {$design_worst >= $worst_judged - 0.05}]
  result endpoints/$mode/$corner $pass \
    [format "worst of the design %.1f ps, worst of the kinds above %.1f ps (%s)" $design_worst $worst_judged $worst_kind]
} message]} {
  result endpoints/$mode/$corner 0 "not measured: [lindex [split $message \n] 0]"
}

finish
