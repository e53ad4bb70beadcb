# Top constraints (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture bist tap}} {
  error "ide_rx.sdc: unknown mode $mode"
}

# Clocks
# In shift the tester drives clk_core and clk_reg as one 200 MHz clock, so they share a waveform there
# and are timed together; in every other mode the three clocks are unrelated.
if {$mode eq "shift"} {
  set core_period 5000
} else {
  set core_period 1000
}
set reg_period 5000
set tck_period 20000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls by mode
set test_mode_value [dict get {func 0 shift 1 capture 1 bist 0 tap -} $mode]
set scan_en_value [dict get {func 0 shift 1 capture 0 bist 0 tap 0} $mode]
set bist_mode_value [dict get {func 0 shift 0 capture 0 bist 1 tap -} $mode]
if {$mode ne "tap"} {
  # test_mode is static within a mode (the TAP's register, written before the mode starts); in tap
  # mode it is left free because the TAP is changing it
  set_case_analysis $test_mode_value [get_pins u_test_mode_buf.u_buf/Y]
  # bist_mode is static within a mode (set before BIST starts, left only by a core reset)
  set_case_analysis $bist_mode_value [get_pins u_bist_mode_buf.u_buf/Y]
}
# scan_en is static within a mode (the tester holds it through shift and through capture)
set_case_analysis $scan_en_value [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set tck_outside [at_mean_arrival tck]
if {$mode eq "shift"} {
  set receive_budget 2000
  set switch_budget 2000
  set crypto_budget 2000
} else {
  set receive_budget 400
  set switch_budget 500
  set crypto_budget 550
}

# receive ports, south
set receive_inputs [get_ports {rx*_valid rx*_sop rx*_eop rx*_data[*]}]
set receive_outputs [get_ports {rx*_credit rx*_active}]
set_input_delay {*}$core_outside -max $receive_budget $receive_inputs
set_input_delay {*}$core_outside -min 0 $receive_inputs
set_output_delay {*}$core_outside -max $receive_budget $receive_outputs
set_output_delay {*}$core_outside -min 0 $receive_outputs

# switch core, north
set switch_inputs [get_ports sw*_ready]
set switch_outputs [get_ports {sw*_valid sw*_sop sw*_eop sw*_data[*]}]
set_input_delay {*}$core_outside -max $switch_budget $switch_inputs
set_input_delay {*}$core_outside -min 0 $switch_inputs
set_output_delay {*}$core_outside -max $switch_budget $switch_outputs
set_output_delay {*}$core_outside -min 0 $switch_outputs

# crypto cluster, west
set crypto_inputs [get_ports {cx_req_ready cx_rsp_*}]
set crypto_outputs [get_ports {cx_req_valid cx_req_tag[*] cx_req_slot[*] cx_req_stream[*] cx_req_substream[*] cx_req_counter[*]}]
set_input_delay {*}$core_outside -max $crypto_budget $crypto_inputs
set_input_delay {*}$core_outside -min 0 $crypto_inputs
set_output_delay {*}$core_outside -max $crypto_budget $crypto_outputs
set_output_delay {*}$core_outside -min 0 $crypto_outputs

# register port, east
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# TAP, east; tdo leaves on the falling edge of tck and the board samples it on the next rising edge
set_input_delay {*}$tck_outside -max 8000 [get_ports {tdi tms}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tck_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# scan, east
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
  # Outside shift scan_en is held low, so nothing that reaches a scan data input is captured, and the
  # tester reads scan_out only while shifting. The scan flops check SI whatever SE is, so every scan
  # path keeps the 5 ns shift cycle in these modes, from scan_in and to scan_out and each scan data
  # input. Being named by pin, the bound also wins over the clock crossings' bound where a chain
  # changes clock through a lockup latch; hold stays checked as usual.
  set scan_ends [concat [get_ports scan_out*] [get_pins -quiet */SI] [get_pins u_port*/scan_in*]]
  # scan_in carries shift data only, see above
  set_max_delay 5000 -from [get_ports scan_in*]
  # scan_out and the scan data inputs carry shift data only, see above
  set_max_delay 5000 -to $scan_ends
}

# Resets
# The resets are asserted asynchronously and released through two-flop synchronizers; the raw input
# reaches only the synchronizers' clear pins and, in test mode, their bypass. Each keeps a bound of one
# cycle of its own clock, and hold is left to the synchronizer.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# rst_core_n: asynchronous, bounded to one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n: hold left to the synchronizer
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n: asynchronous, bounded to one register cycle
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n: hold left to the synchronizer
set_false_path -hold -from [get_ports rst_reg_n]
# trst_n: asynchronous clear of the TAP, bounded to one TCK cycle
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n: hold left to the clear's removal margin of half a TCK cycle
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# Every crossing goes through a two-flop synchronizer or is data held stable while its request crosses.
# Each is bounded to the shorter period of the two clocks so that held data always lands before the
# synchronized request, and hold across the crossing is left to the synchronizers.
set crossings {{clk_reg clk_core} {clk_core clk_reg} {tck clk_core} {clk_core tck} {tck clk_reg}}
foreach pair $crossings {
  lassign $pair from to
  if {$mode eq "shift" && "tck" ni $pair} continue
  set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
  # bounded crossing, see above
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # no hold across the crossing, see above
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# BIST entry
# In tap mode bist_mode rises while the core runs. The partitions' constraints hold it constant, so
# their views carry no check at its pin, and its path inside a partition (about 650 ps to the
# ingress counters in run 10) is timed only flat. The top keeps its own part to 300 ps, which its
# repair met at the clock tree stage where 200 ps missed by 88 ps (run 12).
if {$mode eq "tap"} {
  set_max_delay 300 -ignore_clock_latency -through [get_pins u_bist_mode_buf.u_buf/Y] -to [get_pins u_port*/bist_mode]
}

# Variation
# 5% on every cell and net, early and late
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros and register files have a typical view only, so they get 10% each way
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
