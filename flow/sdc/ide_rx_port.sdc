# Port partition constraints (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture bist bist_entry}} {
  error "ide_rx_port.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls by mode
# test_mode and bist_mode reach the logic only through their named buffers, and scan_en is held at the
# port, so each mode times one fixed configuration of the scan, reset bypass and BIST muxes.
set test_mode_value [dict get {func 0 shift 1 capture 1 bist 0 bist_entry 0} $mode]
set scan_en_value [dict get {func 0 shift 1 capture 0 bist 0 bist_entry 0} $mode]
# test_mode is static within a mode (set through the TAP before the mode starts)
set_case_analysis $test_mode_value [get_pins u_test_mode_buf.u_buf/Y]
# bist_mode is static within a mode (set before BIST starts, left only by a core reset)
if {$mode ne "bist_entry"} {
  set bist_mode_value [dict get {func 0 shift 0 capture 0 bist 1} $mode]
  set_case_analysis $bist_mode_value [get_pins u_bist_mode_buf.u_buf/Y]
}
# scan_en is static within a mode (the tester holds it through shift and through capture)
set_case_analysis $scan_en_value [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every pin but the clock and the static controls is registered inside the partition, so the budgets
# leave the top most of each cycle. rx_ pins: the specification's 400 ps outside the top, plus about
# 50 ps for the top's corridor wire to the partition's south edge. sw_ pins: its 500 ps plus 50 ps to
# the north edge. Link pins (key, mask, event, configuration, BIST, reset): the top's registers sit
# mid-strip, up to about 250 um from u_port0's inner edge; 250 um of repeated M6/M7 wire is about
# 100 ps at the slow corner, plus 60 ps of clock-to-output and 30 ps of uncertainty, so the top gets
# 500 ps and the partition the other 500 ps. In shift every data port gets 2 ns of the 5 ns cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set receive_budget 2000
  set switch_budget 2000
  set link_budget 2000
} else {
  set receive_budget 450
  set switch_budget 550
  set link_budget 500
}

# receive, south edge
set_input_delay {*}$outside -max $receive_budget [get_ports {rx_valid rx_sop rx_eop rx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_sop rx_eop rx_data[*]}]
set_output_delay {*}$outside -max $receive_budget [get_ports {rx_credit rx_active}]
set_output_delay {*}$outside -min 0 [get_ports {rx_credit rx_active}]

# switch core, north edge
set_input_delay {*}$outside -max $switch_budget [get_ports sw_ready]
set_input_delay {*}$outside -min 0 [get_ports sw_ready]
set_output_delay {*}$outside -max $switch_budget [get_ports {sw_valid sw_sop sw_eop sw_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sw_valid sw_sop sw_eop sw_data[*]}]

# links to the top, inner edge; test_mode and bist_mode are static but get the same budget, so that
# no input is left untimed
set link_inputs [get_ports {rst_n test_mode bist_mode key_rsp_* mask_rsp_* mask_req_taken cfg_req_* bist_start}]
set link_outputs [get_ports {key_req_* mask_req_valid mask_req_seq* mask_req_slot* mask_req_stream* mask_req_substream* mask_req_counter* evt_* cfg_rsp_* bist_idle bist_done bist_fail*}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan, inner edge
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
  # Outside shift scan_en is held low, so nothing that reaches a scan data input is captured, and the
  # tester reads scan_out only while shifting. The scan flops check SI whatever SE is, so every scan
  # path keeps the 5 ns shift cycle in these modes, from scan_in and to scan_out and each scan data
  # input; hold stays checked as usual.
  set scan_ends [concat [get_ports scan_out*] [get_pins -quiet */SI]]
  # scan_in carries shift data only, see above
  set_max_delay 5000 -from [get_ports scan_in*]
  # scan_out and the scan data inputs carry shift data only, see above
  set_max_delay 5000 -to $scan_ends
}

# Layout only: the core cycle in which bist_mode rises. The partition acts on it in the next cycle,
# which only the top's tap mode times, through this partition's netlist; the four modes above hold
# bist_mode and so never bound its paths here. Only paths from the pin are timed. The top gets
# 400 ps: its bound of 300 ps after its bist_mode buffer, the register and that buffer (about 85 ps)
# and some of the top's clock skew to the partition.
if {$mode eq "bist_entry"} {
  set_input_delay {*}$outside -max 400 [get_ports bist_mode]
  set_false_path -from [all_registers]
  set_false_path -from [get_cells -filter "ref_name =~ fake*" *]
  set_false_path -from [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports bist_mode]]
}

# Variation
# 5% on every cell and net, early and late
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get 10% each way
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
