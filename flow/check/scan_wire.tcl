# Scan wire of the die as a share of its routed signal wire, measured on each level's global route

# Target of the specification (Scan): the 32 chains' scan wire under 4% of routed signal wire.
# Scan wire is the stitching: every net that reaches a scan flop's SI, a lockup latch's D, a
# partition's scan pin or a scan port. A net that only stitches counts whole. Most stitching nets
# are a flop's QN that also feeds logic, and there only the scan leg counts, taken as the
# rectilinear distance from each scan pin to the nearest other pin of the net, at most the net's
# length. The scan_en tree is reported beside it, not counted.
# Each level is measured on its own route, and each level's own share is reported. The top's figure
# holds its own flops, latches and the legs to the partitions, and each partition's inner stitching
# is in the partition's figure. The chains run through both levels, so the share that is judged is
# the die's: (top scan + n x partition scan) / (top signal + n x partition signal), with n the
# top's instances of the partition. A level with hardened blocks is given each block's figures in
# BLOCK_FIGURES ("MASTER scan_um signal_um", as a block's run prints them on its "figures" line);
# a level without blocks is the die alone if none is given, and only reports its figures if
# BLOCK_ONLY is 1.
set scan_wire_limit 4.0

set passed 0
set failed 0

proc result {item pass figure {reasons {}}} {
  if {$pass} {
    puts "PASS $item $figure"
    incr ::passed
  } else {
    puts "FAIL $item $figure because [join $reasons {; }]"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# A check that can't run fails
proc check {item script} {
  if {[catch {uplevel #0 $script} message] == 1} {
    result $item 0 "not measured" [list "cannot run: [lindex [split $message \n] 0]"]
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Read the LEF of the platform, the layout and its guides

set platform [setting PLATFORM_DIR]
if {$platform eq "" && [setting FLOW_HOME] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set layout [setting CHECK_LAYOUT]
set guide [setting CHECK_GUIDE [file rootname $layout].guide]
set start [clock milliseconds]

# Quieter reading
foreach id {127 128 130 131 132 133 134 227 394} {
  suppress_message ODB $id
}

set platform_lefs {}
if {$platform ne ""} {
  lappend platform_lefs $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    lappend platform_lefs $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64} {
    lappend platform_lefs $platform/lef/$macro.lef
  }
}
set block_lefs [setting BLOCK_LEFS]

if {[catch {
  if {$platform eq ""} {
    error "PLATFORM_DIR (or FLOW_HOME) is not set"
  }
  if {$layout eq ""} {
    error "CHECK_LAYOUT is not set"
  }
  foreach file [concat $platform_lefs $layout $guide $block_lefs] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach file [concat $platform_lefs $block_lefs] {
      read_lef $file
    }
    read_def $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $layout"
  }
  set dbu [$block getDefUnits]
  set level [$block getName]
  if {[setting LEVEL] ne "" && [setting LEVEL] ne $level} {
    error "layout holds $level, not [setting LEVEL]"
  }
} message]} {
  result inputs 0 "not read" [list $message]
  finish
}
puts "Checking $level in $layout with $guide"

# Guide length of each net
# A guide box spans whole routing cells. Its length less its width is the run between the centres
# of its end cells, which is what the router will draw along it, and a box of one cell adds nothing.
proc guide_lengths {file} {
  set lengths {}
  set channel [open $file]
  set net ""
  set total 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "("} {
      set total 0
    } elseif {$line eq ")"} {
      dict set lengths $net $total
      set net ""
    } elseif {[llength $line] == 5} {
      lassign $line x0 y0 x1 y1
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      incr total [expr {abs($width - $height)}]
    } elseif {$line ne ""} {
      set net $line
    }
  }
  close $channel
  return $lengths
}

# Routed length of every net that has wiring, in database units, as the router's own report gives it
# (the database's wire objects give no length of their own)
proc routed_lengths {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  set lengths {}
  if {[llength $names] == 0} {
    return $lengths
  }
  set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_wire_[pid].txt]
  report_wire_length -net $names -detailed_route -file $file
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "drt:"} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      error "unparsed wire-length line: $line"
    }
    dict set lengths [lindex $line 1] [expr {round([lindex $line 2] * $::dbu)}]
  }
  close $channel
  file delete $file
  if {[dict size $lengths] != [llength $names]} {
    error "wire lengths for [dict size $lengths] of [llength $names] routed nets"
  }
  return $lengths
}

# Length of a net: its wiring if the layout holds any, else its guides
proc net_length {net} {
  set name [$net getName]
  if {[dict exists $::routed $name]} {
    return [dict get $::routed $name]
  }
  if {[dict exists $::guides $name]} {
    return [dict get $::guides $name]
  }
  return 0
}

proc is_scan_flop {master} {
  expr {[string match SDFH* [$master getName]] && [$master findMTerm SI] ne "NULL"}
}

# Scan ends of a net: pins of the stitching
proc scan_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [is_scan_flop $master]} {
    return 1
  }
  if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
    return 1
  }
  if {[string match BLOCK* [$master getType]] && [regexp {^scan_(in|out)\[} $pin]} {
    return 1
  }
  return 0
}

proc scan_net {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[scan_pin $iterm]} {
      return 1
    }
  }
  return 0
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Scan legs of a stitching net that also feeds logic; empty if it only stitches
proc scan_legs {net} {
  set scan_points {}
  set other_points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_pin $iterm]} {
      lappend scan_points [pin_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend other_points [pin_point $iterm]
    } else {
      set driver [pin_point $iterm]
    }
  }
  if {[llength $other_points] == 0} {
    return {}
  }
  if {[info exists driver]} {
    lappend other_points $driver
  }
  set legs 0
  foreach point $scan_points {
    lassign $point x y
    set nearest {}
    foreach other $other_points {
      lassign $other u v
      lappend nearest [expr {abs($x - $u) + abs($y - $v)}]
    }
    incr legs [tcl::mathfunc::min {*}$nearest]
  }
  return $legs
}

# The scan_en net and the buffers it fans out through
proc enable_tree {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no scan_en port"
  }
  set tree {}
  set pending [list [$port getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $tree $net]} continue
    dict set tree $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  dict keys $tree
}

check scan_wire {
  set guides [guide_lengths $guide]
  set routed [routed_lengths $block]
  if {[dict size $guides] == 0} {
    error "no guides in $guide"
  }
  set enable [enable_tree $block]
  set signal 0
  set scan 0
  set shared 0
  set scan_nets 0
  set shared_nets 0
  set enable_wire 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set length [net_length $net]
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$length == 0 && $pins > 1 && ![dict exists $guides [$net getName]]} {
      lappend unrouted [$net getName]
    }
    incr signal $length
    if {$net in $enable} {
      incr enable_wire $length
    } elseif {[scan_net $net]} {
      set legs [scan_legs $net]
      if {$legs ne ""} {
        set legs [expr {min($legs, $length)}]
        incr scan $legs
        incr shared $legs
        incr shared_nets
      } else {
        incr scan $length
      }
      incr scan_nets
    }
  }
  if {$signal == 0} {
    error "no signal wire"
  }

  set reasons {}
  set percent [expr {100.0 * $scan / $signal}]
  set figure [format "%.2f%% (%.0f um of scan wire on %d nets, %d of them shared with logic giving %.0f um of scan legs," \
    $percent [microns $scan] $scan_nets $shared_nets [microns $shared]]
  append figure [format " over %.0f um of signal wire); scan_en tree %.0f um on %d nets (%.2f%%, not counted)" \
    [microns $signal] [microns $enable_wire] [llength $enable] \
    [expr {100.0 * $enable_wire / $signal}]]
  puts "note scan_wire/$level $figure"
  puts [format "figures scan_wire %s %.1f %.1f" $level [microns $scan] [microns $signal]]
  if {[llength $unrouted] > 0} {
    lappend reasons "[llength $unrouted] nets without guides ([join [lrange $unrouted 0 2] {, }])"
  }

  # The die: this level and its blocks' figures, each block counted once for each instance
  set die_scan [microns $scan]
  set die_signal [microns $signal]
  set parts [list "$level [format %.0f $die_scan] / [format %.0f $die_signal] um"]
  set figures [setting BLOCK_FIGURES]
  if {[llength $figures] % 3 != 0} {
    error "BLOCK_FIGURES is not MASTER scan_um signal_um: $figures"
  }
  set masters {}
  # hardened blocks with scan pins; the memory macros have none
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match BLOCK* [$master getType]] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
      dict incr masters [$master getName]
    }
  }
  foreach {master block_scan block_signal} $figures {
    if {![dict exists $masters $master]} {
      error "BLOCK_FIGURES names $master, which $level does not instantiate"
    }
    if {![string is double -strict $block_scan] || ![string is double -strict $block_signal] || $block_signal <= 0} {
      error "BLOCK_FIGURES of $master are not two lengths: $block_scan $block_signal"
    }
    set count [dict get $masters $master]
    set die_scan [expr {$die_scan + $count * $block_scan}]
    set die_signal [expr {$die_signal + $count * $block_signal}]
    lappend parts "$count x $master [format %.0f $block_scan] / [format %.0f $block_signal] um"
    dict unset masters $master
  }
  if {[setting BLOCK_ONLY] eq "1"} {
    if {[llength $reasons] > 0} {
      error [join $reasons {; }]
    }
    puts "note scan_wire: $level is measured as a block; the die's share is judged at the top"
    return
  }
  if {[dict size $masters] > 0} {
    error "no BLOCK_FIGURES for [join [dict keys $masters] {, }]"
  }
  set die_percent [expr {100.0 * $die_scan / $die_signal}]
  if {$die_percent >= $scan_wire_limit} {
    lappend reasons [format "scan wire %.2f%% is not under %.0f%%" $die_percent $scan_wire_limit]
  }
  result scan_wire [expr {[llength $reasons] == 0}] [format "%.2f%% of the die (%.0f um of scan wire over %.0f um of signal wire: %s; limit %.0f%%)" \
    $die_percent $die_scan $die_signal [join $parts {, }] $scan_wire_limit] $reasons
}

puts [format "Measured in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
finish
