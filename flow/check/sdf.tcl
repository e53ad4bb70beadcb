# Delays of one level at one corner, for the netlist simulations

set_thread_count $::env(THREADS)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The partitions' own delays come from their own file, so their timing views give none here; the
# rows of a disabled arc are written as zero
set partitions [get_cells -quiet -filter "ref_name == ide_rx_port" *]
if {[llength $partitions]} {
  set_disable_timing $partitions
}

# No constraints are read, so that no case analysis drops an arc and the clock nets' slews are
# propagated like any other net's
write_sdf -divider / -digits 1 $::env(SDF)
