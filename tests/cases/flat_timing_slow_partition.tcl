# Planted fault for the flat timing check: the last partition copy timed at twice its cell delays
# Read with the constraints of each mode. Its clock tree then ends well after the other copies'
# (skew), paths inside it grow past the cycle (setup), and paths from the top into it are caught
# by a late clock (hold).

set slowed [lindex $::partitions end]
set_timing_derate -early 2.0 [get_cells $slowed/*]
set_timing_derate -late 2.0 [get_cells $slowed/*]
