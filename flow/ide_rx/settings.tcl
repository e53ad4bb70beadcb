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

# fill; each threshold's rows take fill of their own implant
set filler_cells {}
foreach threshold {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
