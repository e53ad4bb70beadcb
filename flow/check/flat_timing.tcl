# Flat timing of the top with its partitions linked cell by cell, at one corner in one mode

# Targets of the specification (Clocks and modes, Clock tree): setup and hold met in every mode,
# and the core clock's arrival at every register and memory clock pin of both levels within 100 ps.
# Arrival at a pin is taken midway between its early and late times, so the 5% derates each way
# widen no skew figure here; the slack figures carry them as sign-off does.
set skew_limit 100.0
set skew_clock clk_core
set skew_mode func

# Two of the partition's own constraints reach inside it, where the top's constraints don't, so they
# are set on the partitions here. Outside shift every scan data input is bounded to the shift cycle,
# or the chain legs from the top would be timed at one core cycle. Every memory has a typical view
# only and gets 10% of derate each way, the partition's memories as well as the top's.
set shift_period 5000
set typical_only_derate 0.10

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
    result run/$::mode 0 "not finished: [lindex [split $message \n] 0]"
  }
  line [format "note %s at %s took %d s" $::mode $::corner [expr {[clock seconds] - $::start}]]
  line "$::passed passed, $::failed failed"
  close $::channel
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# Constraints of the mode, the partitions' own inner ones and any planted faults
proc read_constraints {} {
  set ::SIGNOFF_MODE $::mode
  read_sdc $::sdc
  if {$::mode ne "shift"} {
    # partitions' scan data inputs carry shift data only, see above
    set_max_delay $::shift_period -to [get_pins [lmap name $::partitions { string cat $name /*/SI }]]
  }
  if {$::mode eq "tap"} {
    # test_mode changes only as the TAP leaves Update, and a test starts its core cycles at least
    # one TCK cycle later (specification, crossings), so its paths into the core domain get one
    # TCK cycle. The bench's port checks hold every run to it. The top's own constraints can't
    # state it: with the partitions as views these paths end at pins that carry no check.
    set_max_delay [get_property [get_clocks tck] period] -ignore_clock_latency -from [get_clocks tck] \
      -through [get_pins u_test_mode_buf.u_buf/Y]
  }
  # memories with a typical view only, see above
  set memories [get_lib_cells */fake*]
  set_timing_derate -cell_delay -early [expr {1.0 - $::typical_only_derate}] $memories
  set_timing_derate -cell_delay -late [expr {1.0 + $::typical_only_derate}] $memories
  if {$::faults ne ""} {
    source $::faults
  }
}

# Parasitics of each level, the partition's once for each copy
proc read_parasitics {} {
  read_spef $::top_spef
  foreach name $::partitions {
    read_spef -path $name $::partition_spef
  }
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
  set partition_master [setting PARTITION]
  set sdc [setting SDC]
  set top_netlist [setting TOP_NETLIST]
  set partition_netlist [setting PARTITION_NETLIST]
  set top_spef [setting TOP_SPEF]
  set partition_spef [setting PARTITION_SPEF]
  set libraries [setting LIBS]
  set faults [expr {[info exists ::env(FAULTS)] ? $::env(FAULTS) : ""}]
  set_thread_count [setting THREADS]

  line "# flat timing of $top at $corner in $mode"
  foreach {name file} [list constraints $sdc top_netlist $top_netlist partition_netlist $partition_netlist \
      top_parasitics $top_spef partition_parasitics $partition_spef faults $faults] {
    if {$file eq ""} continue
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
  line "input libraries [llength $libraries] files, first [file tail [lindex $libraries 0]]"

  # Timing views of the corner; the first file gives the units (ps, fF)
  foreach file $libraries {
    read_liberty $file
  }

  # Both netlists, the partition's as the module behind each of its copies
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design $top
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition_master" *] {
    get_full_name $cell
  }]]
  if {[llength $partitions] == 0} {
    error "no instance of $partition_master in $top"
  }
  line "note design $top, [llength [get_cells -quiet -hierarchical *]] instances, partitions [join $partitions " "]"

  # Constraints, parasitics, and the constraints again on them, so that the port budgets count from
  # the extracted tree. A load that the constraints set after the parasitics would be timed
  # without them, so the parasitics are read once more.
  set clock_tree_built 0
  read_constraints
  read_parasitics
  set clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  finish $message
}

# Parasitics
# Only outputs that drive no load may lack parasitics (the spare carry outputs of adders), and no
# net may have them in part.
if {[catch {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no count of unannotated drivers"
  }
  set listed 0
  set loaded {}
  foreach word [split $text] {
    if {![string match */* $word] || [catch {get_pins $word} pin] || [llength $pin] != 1} continue
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend loaded $word
    }
  }
  if {$listed != $unannotated + $partial} {
    error "$listed drivers listed for [expr {$unannotated + $partial}] counted"
  }
  set figure "[llength $loaded] driven nets without parasitics, $partial in part"
  append figure " ($unannotated unannotated drivers, the rest drive nothing)"
  if {[llength $loaded]} {
    append figure ", first [lindex $loaded 0]"
  }
  result parasitics/$mode [expr {[llength $loaded] == 0 && $partial == 0}] $figure
} message]} {
  result parasitics/$mode 0 "not measured: [lindex [split $message \n] 0]"
}

# Slack
foreach {check side} {setup max hold min} {
  if {[catch {
    set wns [expr {[worst_slack -$side] + 0.0}]
    set tns [expr {[total_negative_slack -$side] + 0.0}]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      error "no slack"
    }
    result $check/$mode [expr {$wns >= 0.0}] [format "wns %.1f ps tns %.1f ps" $wns $tns]
  } message]} {
    result $check/$mode 0 "not measured: [lindex [split $message \n] 0]"
  }
}

# Worst paths, beside the report
set paths [file rootname $report]_paths.rpt
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
}
set paths_channel [open $paths w]
puts $paths_channel $text
close $paths_channel
line "note worst paths of $mode in $paths"

if {$mode ne $skew_mode} {
  finish
}

# Flat clock skew
# Every register and memory clock pin on the core clock, over the top and all partitions. The time
# is that of the clock's rising edge at the pin, whichever way the pin switches.
if {[catch {
  set sinks [all_registers -clock [get_clocks $skew_clock] -clock_pins]
  foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -quiet [get_full_name $memory]/*clk] {
      lappend sinks $pin
    }
  }
  set arrivals {}
  set missing {}
  set head "($skew_clock ^) "
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} continue
    with_output_to_variable text {
      report_arrival -digits 3 $pin
    }
    set at [string first $head $text]
    set time ""
    if {$at >= 0} {
      set row [lindex [split [string range $text $at end] \n] 0]
      foreach {match edge early late} [regexp -all -inline {([rf]) ([-\d.]+):([-\d.]+)} $row] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          set time [expr {($early + $late) / 2.0}]
          break
        }
      }
    }
    if {$time eq ""} {
      lappend missing $name
    } else {
      dict set arrivals $name $time
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] clock pins without an arrival of $skew_clock, first [lindex $missing 0]"
  }

  # Pins by level; each level must have some
  set levels {}
  dict for {name time} $arrivals {
    set owner [lindex [split $name /] 0]
    if {$owner ni $partitions} {
      set owner $top
    }
    dict lappend levels $owner $time
  }
  foreach owner [concat $top $partitions] {
    if {![dict exists $levels $owner]} {
      error "no clock pin of $skew_clock found in $owner"
    }
  }

  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] earliest low
  lassign [lrange $ranked end-1 end] latest high
  set spread [expr {$high - $low}]
  result skew/$skew_clock [expr {$spread <= $skew_limit}] \
    [format "%.1f ps limit %.0f ps, %d pins from %.1f to %.1f ps, earliest %s, latest %s" \
      $spread $skew_limit [dict size $arrivals] $low $high $earliest $latest]

  # Each level's own spread, for the record
  foreach owner [lsort [dict keys $levels]] {
    set times [dict get $levels $owner]
    line [format "note skew of %s alone: %d pins from %.1f to %.1f ps" $owner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
} message]} {
  result skew/$skew_clock 0 "not measured: [lindex [split $message \n] 0]"
}

# Skew between the ends of related paths, as the timer counts it with OCV and reconvergence and
# with clock-gate checks among them; the uncertainty is taken off. It is recorded without a verdict.
if {[catch {
  with_output_to_variable text {
    report_clock_skew -clocks $skew_clock -digits 1
  }
  if {![regexp {([-\d.]+)\s+setup skew} $text -> setup_skew]} {
    error "no setup skew in the report"
  }
  set uncertainty 0.0
  regexp {([-\d.]+)\s+clock uncertainty} $text -> uncertainty
  set source_pin unknown
  set target_pin unknown
  regexp {source latency (\S+)} $text -> source_pin
  regexp {target latency (\S+)} $text -> target_pin
  line [format "note related skew of %s: %.1f ps from %s to %s" \
    $skew_clock [expr {$setup_skew - $uncertainty}] $source_pin $target_pin]
} message]} {
  line "note related skew not measured: [lindex [split $message \n] 0]"
}

finish
