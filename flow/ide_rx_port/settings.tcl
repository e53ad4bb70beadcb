# Port partition layout settings

# timing modes of the constraints, the main one first; bist_entry is for layout only (see the
# constraints) and is no sign-off mode
set modes {func shift capture bist bist_entry}

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# placement
set place_density 0.62
set setup_margin 10

# scan
set scan_chains 8
set scan_blocks {}
set scan_block_segments 0
set scan_exclude {}

# buffer of a port that meets logic directly
set port_buffer_cell BUFx2_ASAP7_75t_R

# fill; each threshold's rows take fill of their own implant
set filler_cells {}
foreach threshold {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
