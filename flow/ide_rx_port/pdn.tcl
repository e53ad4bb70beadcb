# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 and straps on M5, which are also the partition's supply pins; the top joins
# them from M6. The drop is mostly along the rails to the nearest strap pair, so it follows the
# strap pitch: on the first placement, at the default activity (92 mW), the worst drop was 0.50% at
# a pitch of 2.16 um, 0.36% at 1.62 um and 0.27% at 1.08 um, against the 0.3% that the partition
# may use.
set strap_pitch 1.08
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros: their M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
