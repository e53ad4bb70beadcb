# Port partition floorplan

set block [ord::get_db_block]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDefUnits]) ** 2}
}

# Outline
# In the partition's own orientation west is the outer edge and east the inner edge, which faces the
# mid-strip (u_port2 and u_port3 are placed mirrored). The partition's area is its routed cells, taps
# and macros at 54% utilization. The routed standard cells are the synthesized ones, each flop at the
# size of the scan flop that replaces it, grown by the clock tree, hold cells, port buffers and
# repairs that layout adds (12.6% in run 10). Its height makes the top a strip six times as long as
# it is high: four partitions side by side plus about 90 um of columns, channels and mid-strip,
# against six times the partition's height plus 5.4 um of corridors (4 A / h + 90 = 6 (h + 5.4)).
# The core is at least tall enough for the outer column, the release-buffer pair (84 um) over the
# stream configuration macro (11.2 um) with a 3.6 um gap whose rows carry the rails.
set utilization 0.54
set row_height 0.27
set margin 0.54
set layout_growth 1.126
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive threshold]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  }
  if {[$master isBlock]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + $layout_growth * [master_area $master]}]
  }
}
set area [expr {$cell_area / $utilization}]
set height [expr {(57.6 + sqrt(57.6 ** 2 + 96.0 * $area)) / 12.0}]
set core_rows [expr {max(366, round($height / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set tap_area [expr {$core_rows * (2 + ceil($area / $core_height / 25.0)) * [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]]}]
set core_width [expr {($cell_area + $tap_area) / ($utilization * $core_height)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: %.2f x %.2f um die, %.0f um2 of cells, taps and macros" $die_width $die_height [expr {$cell_area + $tap_area}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by type
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort $found
}
set release_buffer [macros_of fakeram_256x64]
set replay_state [macros_of fakeram_256x128]
set stream_config [macros_of fakeram7_64x21]
if {[llength $release_buffer] != 2 || [llength $replay_state] != 1 || [llength $stream_config] != 1} {
  error "partition macros: found $release_buffer / $replay_state / $stream_config"
}

# Outer column: the release-buffer pair at the north end and the stream configuration macro at the
# south end, all mirrored so that their M4 pins face east into the logic. Macros stand on the M4
# track pitch (48 nm), so that their pins meet the tracks; the flush ones are rounded inwards.
set track 0.048
set core_x $margin
set core_y $margin
set core_top [expr {$core_y + $core_height}]
set pair_top [expr {floor($core_top / $track) * $track}]
set config_y [expr {ceil($core_y / $track) * $track}]
# The pair stands 0.48 um apart: abutted, the upper macro's lowest pin (48 nm above its edge) could
# be entered only past the lower macro's M4 obstruction, which left a spacing fault after routing.
set pair_gap 0.48
place_macro -macro_name [lindex $release_buffer 0] -location [list $core_x [expr {$pair_top - 42.0}]] -orientation MY
place_macro -macro_name [lindex $release_buffer 1] -location [list $core_x [expr {$pair_top - 84.0 - $pair_gap}]] -orientation MY
place_macro -macro_name $stream_config -location [list $core_x $config_y] -orientation MY

# Replay-state column beside the parser, pins facing west to it; GHASH and the link registers fill
# the core east of the column. The partition routes no horizontal layer above M4, so nothing crosses
# over the macro: it stands mid-height and leaves a channel above and below it.
set column_x [expr {$core_x + round(0.40 * $core_width / 0.432) * 0.432}]
set column_y [expr {round(($core_y + ($core_height - 84.0) / 2) / $track) * $track}]
place_macro -macro_name $replay_state -location [list $column_x $column_y] -orientation R0

# Pins: receive south, switch north, link, test and clock pins on the inner edge
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set receive_pins [port_names {rx_*}]
set switch_pins [port_names {sw_*}]
set inner_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $receive_pins && $name ni $switch_pins && $name ne "clk"} {
    lappend inner_pins $name
  }
}
# The mask requests, events and key lookups go to queues that stand in the top's mid-strip between
# its corridors, so their pins take the middle of the inner edge. Left to the pin placer, they went
# to its south end in run 22, the top's placement drew those queues into the south corridor after
# them, and the top missed hold at hundreds of ends.
set queue_pins [port_names {mask_req_* evt_* key_req_*}]
set inner_pins [lmap name $inner_pins { expr {$name in $queue_pins ? [continue] : $name} }]
set_io_pin_constraint -pin_names $queue_pins -region right:50-100
set_io_pin_constraint -pin_names $receive_pins -region bottom:*
set_io_pin_constraint -pin_names $switch_pins -region top:*
set_io_pin_constraint -pin_names $inner_pins -region right:*

# The clock pin stands at the south end of the inner edge, where the top's branch comes up the
# channel from the south corridor. Left to the pin placer it went to the north end in run 22, and
# the top's branches grew by 134 um, so the top held its own registers back 241 ps to match them.
set_io_pin_constraint -pin_names clk -region right:5-12
# Pins stand at least five tracks apart, so that the parent's wires can jog beside each one. Packed
# at two tracks, the top's port buffers over a partition's north pins left 39 end-of-line faults on
# M4 after routing (run 11).
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 5 -min_distance_in_tracks
