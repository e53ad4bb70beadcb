# Top layout settings

# timing modes of the constraints, the main one first
set modes {func shift capture bist tap}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60
set setup_margin 10

# scan: each chain passes one of a partition's eight segments; the TAP stays off every chain
set scan_chains 32
set scan_blocks {u_port0 u_port1 u_port2 u_port3}
set scan_block_segments 8
set scan_exclude {u_tap.*}

# buffer of a port that meets logic directly
set port_buffer_cell BUFx2_ASAP7_75t_R

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25

# hold at both corners: after the tree only what the placement's wires show short, the rest on
# the extracted routes with a small margin for sign-off's own extraction
set hold_margin 0
# setup repair on the extracted routes too, where the partitions' clock latency leaves the top's
# input ports and memories little room. Hold keeps 8 ps there: with 5, sign-off's own extraction
# found one input port path into a partition 0.03 ps short at FF (run 08).
set eco_setup_margin 5
set eco_hold_margin 8
# ends that the hold repair leaves under the margin get a delay cell each, where setup has room
set eco_hold_floor 8
set eco_end_cell HB2xp67_ASAP7_75t_R
set eco_end_setup_room 60

# fill; each threshold's rows take fill of their own implant
set filler_cells {}
foreach threshold {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}

# shift: clk_reg is brought to clk_core's register arrival (see the clock tree stage), in steps of
# about one delay buffer at the slow corner
set shift_balanced_clocks {clk_core clk_reg}
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_delay_step 16
