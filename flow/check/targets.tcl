# Floorplan and scan targets of one level, measured on its layout and on the flow's settings

# Targets of the specification (Floorplan and Scan)
# Utilization is cells, taps and macros over the core area, held to 50-58% around the 54% target.
# At the top the same band holds the mid-strip, the core between the two inner partitions, which is
# sized for the top's own cells and macros at the partitions' density. The columns, channels and
# corridors are sized for pins and wires rather than for cells, and are reported beside it.
set utilization_target 54.0
set utilization_band {50.0 58.0}
set channel_limit 10.0
set balance_limit 2.0
set partition_master ide_rx_port
set targets {
  ide_rx_port {chains 8 signal_top M5 supply_top M5}
  ide_rx      {chains 32 signal_top M7 supply_top M9 segments 8}
}
set partition_orientations {u_port0 R0 u_port1 R0 u_port2 MY u_port3 MY}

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

proc um {value} {
  format %.2f [microns $value]
}

# The first few names of a list, and how many more
proc some {names {count 5}} {
  set text [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append text " and [expr {[llength $names] - $count}] more"
  }
  return $text
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inst_box {inst} {
  box_of [$inst getBBox]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "no routing layer $name"
  }
  $layer getRoutingLevel
}

proc layer_name {level} {
  [$::tech findRoutingLayer $level] getName
}

# Lowest and highest of a list of layer levels, as M1-M5
proc span {levels} {
  if {[llength $levels] == 0} {
    return none
  }
  set levels [lsort -integer $levels]
  set low [layer_name [lindex $levels 0]]
  set high [layer_name [lindex $levels end]]
  expr {$low eq $high ? $low : "$low-$high"}
}

# Read the LEF of the platform and the layout

set platform [setting PLATFORM_DIR]
if {$platform eq "" && [setting FLOW_HOME] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set layout [setting CHECK_LAYOUT]
set flow_dir [setting FLOW_DIR [file dirname [file dirname [file normalize [info script]]]]]
set scan_stage [setting CHECK_SCAN_STAGE stitched]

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
  if {$scan_stage ni {stitched prestitch}} {
    error "CHECK_SCAN_STAGE is $scan_stage, not stitched or prestitch"
  }
  foreach file [concat $platform_lefs $layout $block_lefs] {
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
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set level [$block getName]
  if {[setting LEVEL] ne "" && [setting LEVEL] ne $level} {
    error "layout holds $level, not [setting LEVEL]"
  }
  if {![dict exists $targets $level]} {
    error "no targets for a design named $level"
  }
  set target [dict get $targets $level]
  set top_level [dict exists $target segments]
  lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  if {$core_x1 <= $core_x0 || $core_y1 <= $core_y0} {
    error "layout has no rows"
  }
} message]} {
  result inputs 0 "not read" [list $message]
  finish
}
puts "Checking $level in $layout"

# Instances by kind
# Partitions are the hardened blocks at the top; other blocks are memory macros. Fill cells are
# not counted as cells.
proc kind {master} {
  set type [$master getType]
  if {[$master getName] eq $::partition_master} {
    return partition
  }
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {[string match CORE_SPACER $type] || [string match FILL* [$master getName]]} {
    return filler
  }
  return cell
}

set partitions {}
set macros {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  set master_kind [kind [$inst getMaster]]
  switch $master_kind {
    partition { lappend partitions $inst }
    macro { lappend macros $inst }
    cell { lappend cells $inst }
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $partitions]

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc placed_or_error {} {
  if {[llength $::unplaced] > 0} {
    error "[llength $::unplaced] instances are not placed ([some $::unplaced 3])"
  }
}

# Utilization

check utilization {
  lassign $utilization_band low high
  if {!$top_level} {
    set used [expr {[area_of $cells] + [area_of $macros]}]
    set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
    set figure [format "%.1f%% (%.0f um2 of cells, taps and macros over %.0f um2 of core;" \
      [expr {100.0 * $used / $core_area}] $used $core_area]
  } else {
    if {[llength $partitions] != 4} {
      error "expected four partitions, found [llength $partitions]"
    }
    set mid_x0 [[[lindex $partitions 1] getBBox] xMax]
    set mid_x1 [[[lindex $partitions 2] getBBox] xMin]
    set mid_insts {}
    set outside_insts {}
    foreach inst [concat $cells $macros] {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre > $mid_x0 && $centre < $mid_x1} {
        lappend mid_insts $inst
      } else {
        lappend outside_insts $inst
      }
    }
    set used [area_of $mid_insts]
    set core_area [expr {[microns [expr {$mid_x1 - $mid_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
    set free [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]
      - [area_of $partitions] - $core_area}]
    set figure [format "%.1f%% of the mid-strip (%.0f um2 of cells, taps and macros over %.0f um2 between the inner partitions;" \
      [expr {100.0 * $used / $core_area}] $used $core_area]
    append figure [format " columns, channels and corridors %.1f%%, %.0f um2 over %.0f um2;" \
      [expr {100.0 * [area_of $outside_insts] / $free}] [area_of $outside_insts] $free]
  }
  set percent [expr {100.0 * $used / $core_area}]
  append figure [format " target %.0f%%, band %.0f-%.0f%%)" $utilization_target $low $high]
  result utilization [expr {$percent >= $low && $percent <= $high}] $figure \
    [list "outside the band of [format %.0f-%.0f%% $low $high]"]
}

# Keep-outs
# Partition: the space between its outline and its rows adds to the top's channels and corridors.
# Top: channels between neighbouring partitions, and the corridors between the partitions and the
# north and south edges.

check keepouts {
  set reasons {}
  if {!$top_level} {
    set gaps [list west [expr {$core_x0 - $die_x0}] east [expr {$die_x1 - $core_x1}] \
      south [expr {$core_y0 - $die_y0}] north [expr {$die_y1 - $core_y1}]]
    set figure "outline to rows:"
    dict for {side gap} $gaps {
      append figure " $side [um $gap]"
      if {[microns $gap] > $channel_limit} {
        lappend reasons "$side margin [um $gap] um over $channel_limit um"
      }
    }
    append figure " um"
  } else {
    if {[llength $partitions] != 4} {
      error "found [llength $partitions] partitions, not four"
    }
    set channels {}
    foreach pair {{0 1} {2 3}} {
      lassign $pair west east
      set west_inst [lindex $partitions $west]
      set east_inst [lindex $partitions $east]
      set gap [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]
      lappend channels "[$west_inst getName]|[$east_inst getName] [um $gap]"
      if {$gap < 0} {
        lappend reasons "[$west_inst getName] overlaps [$east_inst getName]"
      } elseif {[microns $gap] > $channel_limit} {
        lappend reasons "channel [$west_inst getName]|[$east_inst getName] [um $gap] um over $channel_limit um"
      }
    }
    set south {}
    set north {}
    foreach inst $partitions {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
      }
      lassign [inst_box $inst] x0 y0 x1 y1
      lappend south [expr {$y0 - $die_y0}]
      lappend north [expr {$die_y1 - $y1}]
      if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
        lappend reasons "[$inst getName] reaches outside the core"
      }
    }
    foreach side {south north} {
      set widest [tcl::mathfunc::max {*}[set $side]]
      if {[microns $widest] > $channel_limit} {
        lappend reasons "$side corridor [um $widest] um over $channel_limit um"
      }
    }
    set widest_south [um [tcl::mathfunc::max {*}$south]]
    set widest_north [um [tcl::mathfunc::max {*}$north]]
    set figure "channels [join $channels {, }] um; corridors south $widest_south north $widest_north um"
  }
  result keepouts [expr {[llength $reasons] == 0}] $figure $reasons
}

# Pin sides
# The edge a pin stands on is the die edge its shape touches.

proc pin_edge {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIXED FIRM COVER}} continue
    foreach box [$bpin getBoxes] {
      set distances [list west [expr {[$box xMin] - $::die_x0}] east [expr {$::die_x1 - [$box xMax]}] \
        south [expr {[$box yMin] - $::die_y0}] north [expr {$::die_y1 - [$box yMax]}]]
      lassign [lsort -integer -stride 2 -index 1 $distances] edge nearest
      if {$nearest > 0} {
        set edge inside
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend found [list $edge $x $y]
    }
  }
  if {[llength $found] == 0} {
    return [list unplaced 0 0]
  }
  lindex $found 0
}

# Wanted side of a top port, and the span of x it must lie in (empty: anywhere along the side)
proc partition_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  return $inst
}

proc top_side {name} {
  if {[regexp {^rx([0-3])_} $name -> index]} {
    set box [[partition_named u_port$index] getBBox]
    return [list south [$box xMin] [$box xMax] "below u_port$index"]
  }
  if {[regexp {^sw([0-3])_} $name -> index]} {
    set box [[partition_named u_port$index] getBBox]
    return [list north [$box xMin] [$box xMax] "above u_port$index"]
  }
  if {[string match cx_* $name]} {
    return [list west {} {} ""]
  }
  if {[regexp {^(reg_|scan_)} $name] || $name in {tck tms tdi tdo trst_n clk_reg rst_reg_n}} {
    return [list east {} {} ""]
  }
  if {$name in {clk_core rst_core_n}} {
    set west [[partition_named u_port1] getBBox]
    set east [[partition_named u_port2] getBBox]
    return [list south [$west xMax] [$east xMin] "mid-strip"]
  }
  return [list none {} {} ""]
}

check pin_sides {
  set counts {}
  set wrong {}
  if {$top_level && [llength $partitions] != 4} {
    error "found [llength $partitions] partitions, not four"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_edge $bterm] edge x y
    if {!$top_level} {
      set low {}
      set where ""
      if {[string match rx_* $name]} {
        set side south
      } elseif {[string match sw_* $name]} {
        set side north
      } else {
        set side east
      }
    } else {
      lassign [top_side $name] side low high where
    }
    if {$edge ne $side} {
      lappend wrong "$name on $edge edge, not $side"
    } elseif {$low ne "" && ($x < $low || $x > $high)} {
      lappend wrong "$name at x [um $x] um, not $where"
    }
    dict incr counts $edge
  }
  set figure {}
  foreach side {south north east west inside unplaced} {
    if {[dict exists $counts $side]} {
      lappend figure "$side [dict get $counts $side]"
    }
  }
  set figure "[join $figure {, }] pins"
  set reasons {}
  if {[llength $wrong] > 0} {
    set reasons [list "[llength $wrong] misplaced: [some $wrong]"]
  }
  result pin_sides [expr {[llength $wrong] == 0}] $figure $reasons
}

# Macro orientation
# A memory macro stands upright (its long side vertical) and its pins face the logic it serves:
# of the cells on its signal nets, more lie beyond its pin edge than beyond the opposite edge.
# Partitions at the top take the orientation that turns their inner edge towards the mid-strip.

proc pin_side_of {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  set sums {west 0.0 east 0.0 south 0.0 north 0.0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lassign [box_of [$iterm getBBox]] a b c d
    dict set sums west [expr {[dict get $sums west] + $a - $x0}]
    dict set sums east [expr {[dict get $sums east] + $x1 - $c}]
    dict set sums south [expr {[dict get $sums south] + $b - $y0}]
    dict set sums north [expr {[dict get $sums north] + $y1 - $d}]
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] has no connected signal pins"
  }
  lindex [lsort -real -stride 2 -index 1 $sums] 0
}

# Cells on a macro's signal nets that lie beyond its pin edge, and beyond the opposite edge
proc cells_beyond {inst side} {
  lassign [inst_box $inst] x0 y0 x1 y1
  set front 0
  set back 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [kind [$cell getMaster]] ne "cell"} continue
      lassign [inst_box $cell] a b c d
      set x [expr {($a + $c) / 2}]
      set y [expr {($b + $d) / 2}]
      switch $side {
        west { set position [expr {$x < $x0 ? 1 : ($x > $x1 ? -1 : 0)}] }
        east { set position [expr {$x > $x1 ? 1 : ($x < $x0 ? -1 : 0)}] }
        south { set position [expr {$y < $y0 ? 1 : ($y > $y1 ? -1 : 0)}] }
        north { set position [expr {$y > $y1 ? 1 : ($y < $y0 ? -1 : 0)}] }
      }
      if {$position > 0} {
        incr front
      } elseif {$position < 0} {
        incr back
      }
    }
  }
  if {$front + $back == 0} {
    error "no cells on either side of [$inst getName]"
  }
  list $front $back
}

check macro_orientation {
  placed_or_error
  set reasons {}
  set figure {}
  if {$top_level} {
    set found {}
    foreach inst $partitions {
      set name [$inst getName]
      lappend found "$name [$inst getOrient]"
      if {![dict exists $partition_orientations $name]} {
        lappend reasons "unexpected partition $name"
      } elseif {[$inst getOrient] ne [dict get $partition_orientations $name]} {
        lappend reasons "$name is [$inst getOrient], not [dict get $partition_orientations $name]"
      }
    }
    foreach name [dict keys $partition_orientations] {
      if {[$block findInst $name] eq "NULL"} {
        lappend reasons "no partition $name"
      }
    }
    lappend figure "partitions [join $found {, }]"
  }
  set facing {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    set master [$inst getMaster]
    set orientation [$inst getOrient]
    if {[$master getHeight] <= [$master getWidth]} {
      lappend reasons "$name: master [$master getName] is not taller than wide"
    }
    if {$orientation ni {R0 MY MX R180}} {
      lappend reasons "$name is $orientation, not upright"
      lappend facing "$name $orientation"
      continue
    }
    set side [pin_side_of $inst]
    lassign [cells_beyond $inst $side] front back
    set share [expr {100.0 * $front / ($front + $back)}]
    lappend facing [format "%s %s pins %s (%.0f%% of its cells that side)" $name $orientation $side $share]
    if {$front <= $back} {
      lappend reasons [format "%s pins face %s, away from most of its cells (%d that side, %d behind)" \
        $name $side $front $back]
    }
  }
  if {[llength $macros] == 0} {
    lappend reasons "no memory macros"
  }
  lappend figure "macros [join $facing {, }]"
  result macro_orientation [expr {[llength $reasons] == 0}] [join $figure "; "] $reasons
}

# Routing layers
# The flow's settings: the level's signal and clock layer ranges, every set_routing_layers in the
# layout scripts, the layers the power grid script names, and routing layer variables in the
# Makefile. The layout: pin shapes, signal wires (routed, or the global route's guides) and
# supply wires.

proc range_levels {text} {
  if {![regexp {^(M\d+)(?:-(M\d+))?$} $text -> low high]} {
    error "cannot parse the layer range '$text'"
  }
  if {$high eq ""} {
    set high $low
  }
  list [layer_level $low] [layer_level $high]
}

proc read_settings {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set child [interp create -safe]
  set status [catch {$child eval $text} message]
  set values {}
  if {$status == 0} {
    foreach name {signal_layers clock_layers scan_chains} {
      if {[$child eval [list info exists $name]]} {
        dict set values $name [$child eval [list set $name]]
      }
    }
  }
  interp delete $child
  if {$status != 0} {
    error "cannot evaluate $file: $message"
  }
  return $values
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Routing levels a net's wire uses
proc wire_levels {wire} {
  set levels {}
  set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  # one decoder serves every wire; deleting decoders one by one corrupted the heap on a routed block
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in $path_codes} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        dict set levels [$layer getRoutingLevel] 1
      }
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel] 1
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      dict set levels [[[$decoder getVia] getTopLayer] getRoutingLevel] 1
    }
  }
  dict keys $levels
}

proc swire_levels {net} {
  set levels {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        dict set levels [[$via getTopLayer] getRoutingLevel] 1
      } else {
        dict set levels [[$sbox getTechLayer] getRoutingLevel] 1
      }
    }
  }
  dict keys $levels
}

check routing_layers {
  set signal_top [layer_level [dict get $target signal_top]]
  set supply_top [layer_level [dict get $target supply_top]]
  set reasons {}
  set figure {}

  # settings
  set settings [read_settings $flow_dir/$level/settings.tcl]
  set ranges {}
  foreach name {signal_layers clock_layers} {
    if {![dict exists $settings $name]} {
      error "$flow_dir/$level/settings.tcl sets no $name"
    }
    set text [dict get $settings $name]
    lassign [range_levels $text] low high
    dict set ranges $name $text
    if {$high > $signal_top} {
      lappend reasons "$name $text reaches above [dict get $target signal_top]"
    }
  }
  lappend figure "settings signal [dict get $ranges signal_layers] clock [dict get $ranges clock_layers]"

  set scripts [concat [glob -nocomplain $flow_dir/lib/*.tcl] [glob -nocomplain $flow_dir/$level/*.tcl]]
  set calls 0
  foreach file $scripts {
    foreach line [split [read_text $file] \n] {
      if {![regexp {^\s*set_routing_layers\s} $line]} continue
      incr calls
      foreach {option name} {-signal signal_layers -clock clock_layers} {
        if {![regexp -- "$option\\s+(\\S+)" $line -> value]} continue
        if {$value eq "\$$name"} {
          set value [dict get $ranges $name]
        }
        if {[catch {range_levels $value} levels]} {
          lappend reasons "[file tail $file]: cannot resolve $option $value"
        } elseif {[lindex $levels 1] > $signal_top} {
          lappend reasons "[file tail $file]: $option $value reaches above [dict get $target signal_top]"
        }
      }
    }
  }
  if {$calls == 0} {
    lappend reasons "no set_routing_layers in the layout scripts"
  }

  set makefile [file join [file dirname $flow_dir] Makefile]
  if {[file exists $makefile]} {
    foreach line [split [read_text $makefile] \n] {
      if {[regexp {^\s*(?:export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[:?+]?=\s*(\S+)} $line -> which value]} {
        if {[catch {layer_level $value} layer_index]} {
          lappend reasons "Makefile: cannot resolve ${which}_ROUTING_LAYER $value"
        } elseif {$layer_index > $signal_top} {
          lappend reasons "Makefile: ${which}_ROUTING_LAYER $value above [dict get $target signal_top]"
        }
      }
    }
  }

  set grid_file $flow_dir/$level/pdn.tcl
  set grid_levels {}
  foreach line [split [read_text $grid_file] \n] {
    if {![regexp {^\s*(add_pdn_stripe|add_pdn_ring|add_pdn_connect|define_pdn_grid)\s} $line]} continue
    foreach {-> option value} [regexp -all -inline {(-layers?|-pins)\s+(\{[^\}]*\}|\S+)} $line] {
      foreach name [string trim $value "{}"] {
        if {[catch {layer_level $name} layer_index]} {
          lappend reasons "pdn.tcl: cannot resolve $option $name"
        } else {
          lappend grid_levels $layer_index
        }
      }
    }
  }
  if {[llength $grid_levels] == 0} {
    lappend reasons "pdn.tcl names no supply layers"
  } elseif {[tcl::mathfunc::max {*}$grid_levels] > $supply_top} {
    lappend reasons "power grid script uses [span $grid_levels], above [dict get $target supply_top]"
  }
  lappend figure "supply [span $grid_levels]"

  # layout: pins
  set pin_levels {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          dict set pin_levels [$layer getRoutingLevel] 1
        }
      }
    }
  }
  set pin_levels [dict keys $pin_levels]
  if {[llength $pin_levels] > 0 && [tcl::mathfunc::max {*}$pin_levels] > $signal_top} {
    lappend reasons "pins on [span $pin_levels]"
  }
  lappend figure "layout pins [span $pin_levels]"

  # layout: signal wires, routed or guides
  set routed_levels {}
  set routed_nets 0
  set supply_levels {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach layer_index [swire_levels $net] {
        dict set supply_levels $layer_index 1
      }
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed_nets
      foreach layer_index [wire_levels $wire] {
        dict set routed_levels $layer_index 1
      }
    }
    foreach layer_index [swire_levels $net] {
      dict set routed_levels $layer_index 1
    }
  }
  set routed_levels [dict keys $routed_levels]
  if {$routed_nets > 0} {
    lappend figure "routed wires [span $routed_levels] ($routed_nets nets)"
    if {[tcl::mathfunc::max {*}$routed_levels] > $signal_top} {
      lappend reasons "signal wires on [span $routed_levels]"
    }
  }
  set guide [setting CHECK_GUIDE]
  if {$guide ne ""} {
    if {![file readable $guide]} {
      error "cannot read $guide"
    }
    read_guides $guide
    set guide_levels {}
    set guided_nets 0
    foreach net [$block getNets] {
      set guides [$net getGuides]
      if {[llength $guides] == 0} continue
      incr guided_nets
      foreach guide_box $guides {
        dict set guide_levels [[$guide_box getLayer] getRoutingLevel] 1
      }
    }
    set guide_levels [dict keys $guide_levels]
    if {$guided_nets == 0} {
      lappend reasons "no guides for this design in $guide"
    } elseif {[tcl::mathfunc::max {*}$guide_levels] > $signal_top} {
      lappend reasons "global route uses [span $guide_levels]"
    }
    lappend figure "global route [span $guide_levels] ($guided_nets nets)"
  }
  if {$routed_nets == 0 && $guide eq ""} {
    lappend figure "no signal routing in the layout"
  }

  # layout: supply wires
  set supply_levels [dict keys $supply_levels]
  if {[llength $supply_levels] == 0} {
    lappend reasons "no supply wires in the layout"
  } elseif {[tcl::mathfunc::max {*}$supply_levels] > $supply_top} {
    lappend reasons "supply wires on [span $supply_levels]"
  }
  lappend figure "supply wires [span $supply_levels]"
  lappend figure "limits signal M1-[dict get $target signal_top] supply [dict get $target supply_top]"

  result routing_layers [expr {[llength $reasons] == 0}] [join $figure "; "] $reasons
}

# Scan chains
# A chain runs from scan_in[i] to scan_out[i] through scan flops (SI to QN), lockup latches (D to Q),
# buffers and inverters, and at the top through one partition segment (scan_in[k] to scan_out[k]),
# whose flops are counted from the partition's own layout. Lockup latches are transparent while
# their clock is low, clocked by the launching side, and stand wherever the clock changes and on
# both sides of every partition segment.

proc element_kind {master} {
  set name [$master getName]
  if {$name eq $::partition_master} {
    return partition
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    return flop
  }
  if {[regexp {^(DLL|DHL)x} $name]} {
    return latch
  }
  if {[regexp {^(BUF|INV|HB\d|CKINV)} $name]} {
    return repeater
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# The port (or failing that the driving pin) a clock or control net comes from, through repeaters
# and clock gates
proc source_of {net} {
  set start $net
  if {[info exists ::source_cache($start)]} {
    return $::source_cache($start)
  }
  set source undriven
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
        set driver port
      }
    }
    if {$driver eq "port"} break
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set source undriven
      break
    }
    set inst [$driver getInst]
    switch [element_kind [$inst getMaster]] {
      repeater { set net [input_net $inst A] }
      gate { set net [input_net $inst CLK] }
      default {
        set source [$inst getName]/[[$driver getMTerm] getName]
        break
      }
    }
  }
  set ::source_cache($start) $source
  return $source
}

proc clock_of {inst pin} {
  set net [input_net $inst $pin]
  if {$net eq "NULL"} {
    return unclocked
  }
  source_of $net
}

# Next chain elements on a net, through repeaters
proc successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $bterm $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [element_kind [$inst getMaster]] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend found [list latch $inst]
          }
        }
        partition {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list partition $inst $index]
          }
        }
        repeater {
          lappend queue [output_net $inst]
        }
      }
    }
  }
  return $found
}

# Follows chain i; returns a dict with the elements, the end and any fault
proc follow_chain {block index} {
  set elements {}
  set fault ""
  set end ""
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    return [dict create elements {} fault "no port scan_in\[$index\]" end ""]
  }
  set net [$port getNet]
  set visited {}
  while {1} {
    set next [successors $net]
    if {[llength $next] == 0} {
      set fault "ends after [llength $elements] elements without reaching a scan_out port"
      break
    }
    if {[llength $next] > 1} {
      set fault "forks after [llength $elements] elements into [llength $next] branches"
      break
    }
    lassign [lindex $next 0] kind object segment
    if {$kind eq "port"} {
      set end $segment
      break
    }
    if {[dict exists $visited $object,$segment]} {
      set fault "loops back to [$object getName]"
      break
    }
    dict set visited $object,$segment 1
    switch $kind {
      flop {
        lappend elements [list flop $object [clock_of $object CLK]]
        set net [output_net $object]
      }
      latch {
        lappend elements [list latch $object [clock_of $object CLK]]
        set net [output_net $object]
      }
      partition {
        lappend elements [list partition $object [clock_of $object clk] $segment]
        set net [input_net $object "scan_out\[$segment\]"]
      }
    }
  }
  if {$fault eq "" && $end ne $index} {
    set fault "ends at scan_out\[$end\], not scan_out\[$index\]"
  }
  dict create elements $elements fault $fault end $end
}

# Lockup latches of one chain: the faults found
proc lockup_faults {chain_name elements} {
  set faults {}
  set previous_kind ""
  set previous_clock ""
  set latch ""
  foreach element [concat $elements [list {end}]] {
    lassign $element kind inst clock
    if {$kind eq "latch"} {
      if {![string match DLL* [[$inst getMaster] getName]]} {
        lappend faults "$chain_name: lockup [$inst getName] is not open while its clock is low"
      }
      set latch $element
      continue
    }
    set needed 0
    if {$previous_kind eq "partition" || $kind eq "partition"} {
      set needed [expr {$previous_kind ne "" || $kind eq "partition"}]
    } elseif {$kind eq "flop" && $previous_kind ne "" && $clock ne $previous_clock} {
      set needed 1
    }
    if {$needed} {
      if {$latch eq ""} {
        set where [expr {$kind eq "end" ? "before scan_out" : "before [$inst getName]"}]
        lappend faults "$chain_name: no lockup latch $where"
      } elseif {$previous_clock ne "" && [lindex $latch 2] ne $previous_clock} {
        set latch_name [[lindex $latch 1] getName]
        lappend faults "$chain_name: lockup $latch_name clocked by [lindex $latch 2], not $previous_clock"
      }
    }
    if {$kind ne "end"} {
      set previous_kind $kind
      set previous_clock $clock
    }
    set latch ""
  }
  return $faults
}

proc flop_count {elements segment_lengths} {
  set count 0
  foreach element $elements {
    lassign $element kind inst clock segment
    if {$kind eq "flop"} {
      incr count
    } elseif {$kind eq "partition"} {
      set key [[$inst getMaster] getName],$segment
      if {[dict exists $segment_lengths $key]} {
        incr count [dict get $segment_lengths $key]
      }
    }
  }
  return $count
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[element_kind [$inst getMaster]] eq "flop"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc stitched {flops} {
  foreach inst $flops {
    if {[input_net $inst SI] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Segment lengths of the partition from its own layout, read into a database of its own
proc partition_segments {file segments} {
  set db [odb::dbDatabase_create]
  foreach lef $::platform_lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $file]
  if {$chip eq "NULL"} {
    error "cannot read $file"
  }
  set block [$chip getBlock]
  set name [$block getName]
  if {![stitched [scan_flops $block]]} {
    error "the partition layout $file is not stitched"
  }
  set lengths {}
  for {set index 0} {$index < $segments} {incr index} {
    set chain [follow_chain $block $index]
    if {[dict get $chain fault] ne ""} {
      error "partition segment $index: [dict get $chain fault]"
    }
    dict set lengths $name,$index [flop_count [dict get $chain elements] {}]
  }
  return $lengths
}

check scan_chains {
  set chains [dict get $target chains]
  set reasons {}
  set settings [read_settings $flow_dir/$level/settings.tcl]
  if {![dict exists $settings scan_chains]} {
    lappend reasons "settings give no scan_chains"
  } elseif {[dict get $settings scan_chains] != $chains} {
    lappend reasons "settings give [dict get $settings scan_chains] chains, not $chains"
  }

  # scan flops and their enable
  set flops [scan_flops $block]
  set enable_faults {}
  foreach inst $flops {
    set net [input_net $inst SE]
    if {$net eq "NULL" || [source_of $net] ne "scan_en"} {
      lappend enable_faults [$inst getName]
    }
  }
  if {[llength $enable_faults] > 0} {
    lappend reasons "[llength $enable_faults] scan flops without scan_en ([some $enable_faults 3])"
  }
  if {[llength $flops] == 0} {
    lappend reasons "no scan flops"
  }

  if {![stitched $flops]} {
    if {$scan_stage eq "prestitch"} {
      set figure "[llength $flops] scan flops, chains not stitched yet (pre-stitch stage)"
      result scan_chains [expr {[llength $reasons] == 0}] $figure $reasons
      return
    }
    lappend reasons "chains are not stitched yet"
    result scan_chains 0 "[llength $flops] scan flops, no chain" $reasons
    return
  }

  # partition segments, from the partition's layout
  set segment_lengths {}
  if {$top_level} {
    set partition_layout [setting CHECK_BLOCK_DEFS]
    if {$partition_layout eq ""} {
      lappend reasons "CHECK_BLOCK_DEFS not set, so partition segments are not counted"
    } else {
      set segment_lengths [partition_segments $partition_layout [dict get $target segments]]
    }
  }

  # follow every chain
  set lengths {}
  set seen {}
  set used_segments {}
  set tck_flops {}
  set tck_chains {}
  for {set index 0} {$index < $chains} {incr index} {
    set chain [follow_chain $block $index]
    if {[dict get $chain fault] ne ""} {
      lappend reasons "chain $index [dict get $chain fault]"
      continue
    }
    set elements [dict get $chain elements]
    lappend lengths [flop_count $elements $segment_lengths]
    foreach element $elements {
      lassign $element kind inst clock segment
      if {$kind eq "flop"} {
        dict lappend seen $inst $index
        if {$clock eq "tck"} {
          lappend tck_flops [$inst getName]
          dict set tck_chains $index 1
        }
      } elseif {$kind eq "partition"} {
        dict lappend used_segments "[$inst getName] $segment" $index
      }
    }
    lappend reasons {*}[lockup_faults "chain $index" $elements]
  }
  if {[llength $tck_flops] > 0} {
    set on_chains [join [dict keys $tck_chains] {, }]
    lappend reasons "[llength $tck_flops] TCK flops on chains $on_chains ([some $tck_flops 3])"
  }
  if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    lappend reasons "more than $chains scan_in ports"
  }

  # every scan flop on exactly one chain; TCK flops on none
  set missing {}
  set repeated {}
  foreach inst $flops {
    if {![dict exists $seen $inst]} {
      if {[clock_of $inst CLK] ne "tck"} {
        lappend missing [$inst getName]
      }
    } elseif {[llength [dict get $seen $inst]] > 1} {
      lappend repeated [$inst getName]
    }
  }
  if {[llength $missing] > 0} {
    lappend reasons "[llength $missing] scan flops on no chain ([some $missing 3])"
  }
  if {[llength $repeated] > 0} {
    lappend reasons "[llength $repeated] scan flops on more than one chain ([some $repeated 3])"
  }

  # every partition segment used once
  if {$top_level} {
    set expected [expr {[llength $partitions] * [dict get $target segments]}]
    set doubled [dict keys [dict filter $used_segments script {key value} {expr {[llength $value] > 1}}]]
    if {[dict size $used_segments] != $expected} {
      lappend reasons "[dict size $used_segments] partition segments on chains, not $expected"
    }
    if {[llength $doubled] > 0} {
      lappend reasons "segments on two chains: [some $doubled 3]"
    }
  }

  # balance
  set figure "[llength $lengths] of $chains chains"
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    append figure [format ", %d to %d flops (%.2f%%, limit %.0f%%), %d scan flops" \
      $shortest $longest $spread $balance_limit [llength $flops]]
    if {$top_level && [dict size $segment_lengths] > 0} {
      append figure ", partition segments [lsort -unique -integer [dict values $segment_lengths]] flops"
    }
    if {$spread > $balance_limit} {
      lappend reasons [format "lengths differ by %.2f%%" $spread]
    }
  }
  if {[llength $lengths] != $chains} {
    lappend reasons "[expr {$chains - [llength $lengths]}] chains broken"
  }
  if {[llength $reasons] > 8} {
    set reasons [concat [lrange $reasons 0 7] [list "and [expr {[llength $reasons] - 8}] more"]]
  }
  result scan_chains [expr {[llength $reasons] == 0}] $figure $reasons
}

finish
