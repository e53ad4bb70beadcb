# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Partitions
set partitions [instances_of ide_rx_port]
if {[llength $partitions] != 4} {
  error "expected four partitions, found $partitions"
}
set partition_master [$db findMaster ide_rx_port]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Outline
# A strip between the die-to-die adapters (south) and the switch core (north). West to east: the
# crypto interface column, u_port0 and u_port1 (R0), the mid-strip with the key table and the event
# log, u_port2 and u_port3 (MY, so that every partition's inner edge faces the mid-strip), and the
# east column with the register port, TAP and scan pins. Corridors along the north and south edges
# and channels of 5.4 um between neighbours carry the port wires and leave rows for repeaters and
# pipeline flops of top nets. The corridors have 16 rows (4.3 um): with 8, the repeaters of the top
# nets that leave the mid-strip westwards filled both corridors over u_port1, about 100 um from the
# mid-strip, and left routing faults there (run 13). A corridor of a multiple of 8 rows puts the
# partitions' south edges on the M4 track grid; with 14 rows they stood 12 nm off it, and the wires
# into their south pins left shorts against the partitions (run 15). The mid-strip takes the top's
# own cells and macros at the partitions' 54% utilization, less what the columns, channels and
# corridors hold.
set row_height 0.27
set site_width 0.054
set margin 0.54
set corridor [expr {16 * $row_height}]
set channel 5.4
set column 10.8
set utilization 0.54
set core_height [expr {ceil(($partition_height + 2 * $corridor) / $row_height) * $row_height}]
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ide_rx_port"} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive threshold]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  }
  set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set outside_mid [expr {(2 * $column + 6 * $channel) * $core_height + 4 * $partition_width * 2 * $corridor}]
set mid_width [expr {max(60.0, ($own_area / $utilization - $outside_mid) / $core_height)}]
set mid_width [expr {ceil($mid_width / 0.432) * 0.432}]
set core_width [expr {2 * $column + 6 * $channel + 4 * $partition_width + $mid_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: %.2f x %.2f um die, mid-strip %.2f um, %.0f um2 of top cells and macros" \
  $die_width $die_height $mid_width $own_area]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Partition places from west to east
set x [expr {$margin + $column + $channel}]
set y [expr {$margin + $corridor}]
set partition_x {}
foreach partition $partitions orientation {R0 R0 MY MY} {
  place_macro -macro_name $partition -location [list $x $y] -orientation $orientation
  dict set partition_x $partition $x
  set x [expr {$x + $partition_width + $channel}]
  if {$partition eq [lindex $partitions 1]} {
    set mid_x $x
    set x [expr {$x + $mid_width + $channel}]
  }
}

# Mid-strip macros
# Key table in two stacks at the mid-strip's west and east sides, pins facing its centre (bank 0 west
# and bank 1 east, in instance order: bank 0 low and high, bank 1 low and high), and the event log
# between them
set key_table [instances_of fakeregfile_128x64]
set event_log [instances_of fakeram_256x64]
if {[llength $key_table] != 4 || [llength $event_log] != 1} {
  error "mid-strip macros: found $key_table / $event_log"
}
set stack_y [expr {$margin + round(($core_height - 2 * 33.6) / 2 / $row_height) * $row_height}]
place_macro -macro_name [lindex $key_table 0] -location [list $mid_x $stack_y] -orientation MY
place_macro -macro_name [lindex $key_table 1] -location [list $mid_x [expr {$stack_y + 33.6}]] -orientation MY
set east_stack_x [expr {$mid_x + $mid_width - 8.36}]
place_macro -macro_name [lindex $key_table 2] -location [list $east_stack_x $stack_y] -orientation R0
place_macro -macro_name [lindex $key_table 3] -location [list $east_stack_x [expr {$stack_y + 33.6}]] -orientation R0
set log_x [expr {$mid_x + round(($mid_width / 2 - 8.36) / $site_width) * $site_width}]
set log_y [expr {$margin + round(($core_height - 42.0) / 2 / $row_height) * $row_height}]
place_macro -macro_name $event_log -location [list $log_x $log_y] -orientation R0

# Crypto interface column
# The mask arbiter's output buffer, its output registers and the registered returns sit in the west
# column beside the cx_ pins: cx_req_ready selects every output register's next value, so with the
# registers elsewhere its 450 ps after the input budget go to wire.
set dbu [$block getDbUnitsPerMicron]
set west_region [odb::dbRegion_create $block crypto_column]
odb::dbBox_create $west_region [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($margin + $column) * $dbu)}] [expr {round(($margin + $core_height) * $dbu)}]
set west_group [odb::dbGroup_create $west_region crypto_column]
set west_count 0
foreach inst [$block getInsts] {
  if {[string match {u_mask_arb.cx_req_*} [$inst getName]]
      || [string match {u_mask_arb.g_buffer*} [$inst getName]]
      || [string match {u_mask_arb.buffer_*} [$inst getName]]
      || [string match {u_mask_arb.response_*} [$inst getName]]} {
    $west_group addInst $inst
    incr west_count
  }
}
if {$west_count == 0} {
  error "crypto interface column: no mask arbiter interface registers found"
}
puts "Crypto interface column: $west_count cells"

# Pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# Receive and switch pins over their partitions
# Spread evenly over each partition's width, the pins' wires had to converge on the partition pins'
# cluster in the corridor and left shorts against the partition's edge (run 14), so they stand over
# their partition and the pin placer keeps them near the pins they meet.
foreach partition $partitions index {0 1 2 3} {
  set left [dict get $partition_x $partition]
  set right [expr {$left + $partition_width}]
  set_io_pin_constraint -pin_names [port_names rx${index}_*] -region bottom:$left-$right
  set_io_pin_constraint -pin_names [port_names sw${index}_*] -region top:$left-$right
}
set_io_pin_constraint -pin_names [port_names cx_*] -region left:*
set_io_pin_constraint -pin_names [port_names {reg_* clk_reg rst_reg_n tck tms tdi tdo trst_n scan_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] -region bottom:$mid_x-[expr {$mid_x + $mid_width}]
# Pins stand at least five tracks apart, as the partitions' do
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 5 -min_distance_in_tracks
