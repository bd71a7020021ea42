# Halyard-ALF constraints

# Mode from the caller, functional by default
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "unknown mode '$mode', expected func or shift"
}

# Speed grade: the functional clk period in ps, 748 (1.3365 GHz) by default, or the one that CLK_PERIOD_PS names
# The layout of the 748 ps grade also serves the 842 ps one (1.188 GHz), with the same absolute port budgets.
set grade_period 748
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set grade_period $::env(CLK_PERIOD_PS)
}
if {$grade_period ni {748 842}} {
  error "unknown clk period '$grade_period' ps, expected 748 or 842"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set cfg_clk_period 10000
} else {
  set clk_period $grade_period
  set cfg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they are derated by 10% as a margin for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Functional mode holds scan shift and the test hold-off of the synchronized resets off. Shift mode holds the hold-off
# on and leaves scan_en free, so that its fall before a capture edge and its rise before the next shift edge are timed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Shift mode gives every port the south edge's 2.5 ns, since the tester drives them all at 100 MHz
if {$mode eq "shift"} {
  set band_budget 2500
  set core_budget 2500
  set sol_budget 2500
  set scan_budget 2500
} else {
  set band_budget 547
  set core_budget 340
  set sol_budget 380
  set scan_budget [expr {$clk_period / 4}]
}

# clk: band port, north
set outside [at_mean_arrival clk]
set band_inputs [get_ports {band_valid band_data[*]}]
set_input_delay {*}$outside -max $band_budget $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max $band_budget [get_ports band_ready]
set_output_delay {*}$outside -min 0 [get_ports band_ready]

# clk: core sums port, west
set core_inputs [get_ports {core_valid core_data[*]}]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget [get_ports core_ready]
set_output_delay {*}$outside -min 0 [get_ports core_ready]

# clk: solver port, east
set_input_delay {*}$outside -max $sol_budget [get_ports sol_ready]
set_input_delay {*}$outside -min 0 [get_ports sol_ready]
set sol_outputs [get_ports {sol_valid sol_data[*]}]
set_output_delay {*}$outside -max $sol_budget $sol_outputs
set_output_delay {*}$outside -min 0 $sol_outputs

# clk: scan chains 0 to 14, south
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# cfg_clk: register port, south
set outside [at_mean_arrival cfg_clk]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$outside -max 2500 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set_output_delay {*}$outside -max 2500 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs

# cfg_clk: scan chain 15, which holds the register port's flip-flops alone, south
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Shift mode: scan_en, south, on both clocks, since it reaches the flip-flops and clock gates of both
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  set_input_delay {*}$outside -add_delay -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -add_delay -min 0 [get_ports scan_en]
}

# Register bridge between cfg_clk and clk
set crossing_bound $clk_period

# The request level enters a two-stage synchronizer, and the held address and data are read only after it, so one clk
# period bounds every path into clk. Hold is meaningless between asynchronous clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge level enters a two-stage synchronizer, and the read data is held while it is high, so the same bound
# serves the way back. Hold is meaningless between asynchronous clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
set reset_bound 5000

# Both resets clear the synchronizers' first stages asynchronously and reach the handshake outputs directly, in
# both modes, so their delay is bounded and their hold is not checked. The reset constraints add the resets' budget
# and a tighter bound on each handshake output.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
