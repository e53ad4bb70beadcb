# Utilization, SLVT share and hold-buffer area of one level, measured on its final database

# Targets of the specification (Floorplan)
# Utilization of the partition is cells, taps and macros over the core area, as the floorplan sizes
# the core and the placement check measures it, held to a band of 50-58% around its 54% target.
# The top has no such target, because its free area also holds the columns, channels and
# corridors, so its figure (cells and taps over the core that the partitions and macros leave) is
# recorded without a verdict.
# SLVT is counted in cells, hold buffers in area against the cells' area. Cells are every standard
# cell but taps and fill.
set partition_master ide_rx_port
set utilization_target 54.0
set utilization_band {50.0 58.0}
set slvt_limit 35.0
set hold_limit 10.0

# Hold buffers are exactly the cells that hold repair inserted after the tree and on the routes,
# and the delay cells that the ECO stage puts at the ends it left short and up their paths. The
# repair names each one hold followed by a number, the ECO stage hold_end or hold_branch and a
# number, and later repairs may resize them but keep the names.
set hold_name {^hold(_end|_branch)?[0-9]+$}
set slvt_master {_ASAP7_75t_SL$}

set passed 0
set failed 0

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
    result run/$::level 0 "not finished: [lindex [split $message \n] 0]"
  }
  line "$::passed passed, $::failed failed"
  close $::channel
  exit [expr {$::failed > 0 ? 1 : 0}]
}

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) ** 2}
}

set level unknown
set report $::env(REPORT)
file mkdir [file dirname $report]
set channel [open $report w]

if {[catch {
  set database $::env(DATABASE)
  set level $::env(LEVEL)
  if {![file readable $database]} {
    error "cannot read $database"
  }
  line "# layout measures of $level"
  line "input database $database [clock format [file mtime $database] -format %Y-%m-%dT%H:%M:%S]"
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $database"
  }
  if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
  }
  set dbu [$block getDefUnits]

  # Instances by kind
  set cell_count 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt_count 0
  set hold_count 0
  set hold_area 0.0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      # The part of the macro inside the core
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set macro_area [expr {$macro_area + $width * double($height) / $dbu ** 2}]
      }
      continue
    }
    if {$type eq "CORE_SPACER"} continue
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set tap_area [expr {$tap_area + [area_of $master]}]
      continue
    }
    set area [area_of $master]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $slvt_master [$master getName]]} {
      incr slvt_count
    }
    if {[regexp $hold_name [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cell_count == 0} {
    error "no standard cells in $database"
  }
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu ** 2}]
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0} {
    error "no core area outside the macros"
  }
} message]} {
  finish $message
}

# Utilization
if {$level eq $partition_master} {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set basis [format "(%.0f um2 of cells, taps and macros over %.0f um2 of core)" \
    [expr {$cell_area + $tap_area + $macro_area}] $core_area]
} else {
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
  set basis [format "(%.0f um2 of cells and taps over %.0f um2 of core, less %.0f um2 of macros)" \
    [expr {$cell_area + $tap_area}] $core_area $macro_area]
}
set figure [format "%.1f%%" $utilization]
if {$level eq $partition_master} {
  lassign $utilization_band low high
  result utilization/$level [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%s target %.0f%% band %.0f-%.0f%% %s" $figure $utilization_target $low $high $basis]
} else {
  line "note utilization/$level $figure, no target at this level $basis"
}

# SLVT share
set slvt [expr {100.0 * $slvt_count / $cell_count}]
result slvt/$level [expr {$slvt <= $slvt_limit}] \
  [format "%.1f%% limit %.0f%% (%d of %d cells)" $slvt $slvt_limit $slvt_count $cell_count]

# Hold buffers
set hold [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers/$level [expr {$hold < $hold_limit}] \
  [format "%.2f%% limit under %.0f%% (%d buffers, %.0f um2 of %.0f um2 of cells)" \
    $hold $hold_limit $hold_count $hold_area $cell_area]

finish
