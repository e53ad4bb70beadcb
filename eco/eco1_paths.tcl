# ECO 1 of release 1.1, which runs at that release's commit b83be09
# Slack of the paths that ECO 1 touches, in one mode and at one corner a session, on the 1.0 top or
# the ECO'd top: the worst path into each changed register and from each update register

source $::env(FLOW_DIR)/lib/setup.tcl

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]

set registers {u_tap.instruction\[0\]$_DFFE_PN1P_ u_tap.instruction\[1\]$_DFFE_PN0P_ u_tap.instruction\[2\]$_DFFE_PN0P_
  u_tap.instruction\[3\]$_DFFE_PN0P_ u_tap.test_mode$_DFFE_PN0P_ u_tap.bist_request$_DFFE_PN0P_
  u_tap.data_shift\[28\]$_DFFE_PP_ u_tap.data_shift\[29\]$_DFFE_PP_ u_reg_port.reg_rdata\[0\]$_DFFE_PP_}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list untimed "" ""]
  }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

puts "# $::env(LABEL), $::env(MODE) mode, $::env(CORNER)"
foreach register $registers {
  set data [get_pins $register/D]
  lassign [worst max -to $data] setup
  lassign [worst min -to $data] hold
  puts [format "to   %-42s setup %9s ps  hold %7s ps" [string map {\\ {}} $register] $setup $hold]
}
foreach register [lrange $registers 0 5] {
  set clock [get_pins $register/CLK]
  lassign [worst max -from $clock] setup start end
  lassign [worst min -from $clock] hold
  puts [format "from %-42s setup %9s ps  hold %7s ps  (setup to %s)" [string map {\\ {}} $register] $setup $hold $end]
}
