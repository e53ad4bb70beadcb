# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 straps for the top's rows and macros, an M6/M7 mesh that also lands on the
# partitions' M5 straps, and M8/M9 straps fed by the bumps. The kit's M8 and M9 carry no
# resistance, so they get the extraction rules' values for the drop analysis. Vias between M6 and
# M7, and between M8 and M9, keep the cut pitches that the kit's rules need: the stock arrays stand
# too close. On the first placement, at the default activity (375 mW with the partitions and
# macros), the worst drop was 2.45% with M5, M6 and M7 straps at 2.16, 5.4 and 10.8 um, 2.37% with
# M5 at 1.08 um, and 1.98% with M5, M6 and M7 at 1.08, 2.7 and 5.4 um, against the top's 2.1%. The
# worst spot is the east column's crowded rows, beyond the last column of bumps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M6 straps land on their M5 supply pins
define_pdn_grid -name partitions -macro -cells ide_rx_port -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M5 M6}

# Key table and event log: their M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
