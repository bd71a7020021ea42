# Halyard-ALF integration constraints

# Mode and corner from the caller's global variables, functional and slow by default
set timing_mode func
if {[info exists ::halyard_alf_mode]} {
  set timing_mode $::halyard_alf_mode
}
set timing_corner SS
if {[info exists ::halyard_alf_corner]} {
  set timing_corner $::halyard_alf_corner
}
if {$timing_mode ni {func shift}} {
  error "unknown mode '$timing_mode', expected func or shift"
}
if {$timing_corner ni {SS FF}} {
  error "unknown corner '$timing_corner', expected SS or FF"
}

# Layout from the caller's global variable: release 2.0's, or the compact derivative's
set layout release
if {[info exists ::halyard_alf_layout]} {
  set layout $::halyard_alf_layout
}
if {$layout ni {release compact}} {
  error "unknown layout '$layout', expected release or compact"
}

# Speed grade from the caller's global variable, the clk period in ps, 748 by default
# The one layout serves both grades, with the same register arrivals and absolute port budgets.
set grade_period 748
if {[info exists ::halyard_alf_period]} {
  set grade_period $::halyard_alf_period
}
if {$grade_period ni {748 842}} {
  error "unknown clk period '$grade_period' ps, expected 748 or 842"
}

# Clocks
if {$timing_mode eq "shift"} {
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
# The block's Liberty models take these derates on their delay arcs, and their setup and hold checks hold them already.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they are derated by 10% as a margin for the slow and fast corners.
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# Test controls
# Functional mode holds scan shift and the test hold-off of the synchronized resets off. Shift mode holds the hold-off
# on and leaves scan_en free, so that its fall before a capture edge and its rise before the next shift edge are timed.
if {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Clock arrival at the port registers, late and early, in ps
# Every budget counts from the clock at the block's registers, not from the clock pin. These are the arrivals at the
# register nearest the mean of the routed tree, from the clock edge ahead of a BUFx4_ASAP7_75t_L driver on the pin,
# and make handoff-check fails where they lie more than 5 ps from the routed layout's.
set register_arrival {
  release {
    SS {clk {211.5 179.3} cfg_clk {53.5 45.3}}
    FF {clk {137.6 116.2} cfg_clk {35.3 30.3}}
  }
  compact {
    SS {clk {220.2 183.5} cfg_clk {54.0 45.8}}
    FF {clk {141.9 122.6} cfg_clk {35.7 30.7}}
  }
}
lassign [dict get $register_arrival $layout $timing_corner clk] clk_late clk_early
lassign [dict get $register_arrival $layout $timing_corner cfg_clk] cfg_clk_late cfg_clk_early

# Budgets, in ps
# Shift mode gives every port the south edge's 2.5 ns, since the tester drives them all at 100 MHz.
if {$timing_mode eq "shift"} {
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
set csr_budget 2500

# Set an input budget against the registers' clock, beside those of other clocks where add is set
proc set_input_budget {clock late early budget ports {add 0}} {
  set also [expr {$add ? {-add_delay} : {}}]
  set_input_delay -clock $clock {*}$also -max [expr {$budget + $late}] $ports
  set_input_delay -clock $clock {*}$also -min $early $ports
}

# Set an output budget against the registers' clock
proc set_output_budget {clock late early budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
  set_output_delay -clock $clock -min [expr {-$early}] $ports
}

# clk: band port, north
set_input_budget clk $clk_late $clk_early $band_budget [get_ports {band_valid band_data[*]}]
set_output_budget clk $clk_late $clk_early $band_budget [get_ports band_ready]

# clk: core sums port, west
set_input_budget clk $clk_late $clk_early $core_budget [get_ports {core_valid core_data[*]}]
set_output_budget clk $clk_late $clk_early $core_budget [get_ports core_ready]

# clk: solver port, east
set_input_budget clk $clk_late $clk_early $sol_budget [get_ports sol_ready]
set_output_budget clk $clk_late $clk_early $sol_budget [get_ports {sol_valid sol_data[*]}]

# clk: scan chains 0 to 14, south
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_budget clk $clk_late $clk_early $scan_budget $clk_scan_inputs
set_output_budget clk $clk_late $clk_early $scan_budget $clk_scan_outputs

# cfg_clk: register port, south
set_input_budget cfg_clk $cfg_clk_late $cfg_clk_early $csr_budget [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_budget cfg_clk $cfg_clk_late $cfg_clk_early $csr_budget [get_ports {csr_ack csr_rdata[*]}]

# cfg_clk: scan chain 15, which holds the register port's flip-flops alone, south
set_input_budget cfg_clk $cfg_clk_late $cfg_clk_early $scan_budget [get_ports {scan_in[15]}]
set_output_budget cfg_clk $cfg_clk_late $cfg_clk_early $scan_budget [get_ports {scan_out[15]}]

# cfg_clk: resets, south
set reset_budget 2500
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_budget cfg_clk $cfg_clk_late $cfg_clk_early $reset_budget $reset_inputs

# Shift mode: scan_en, south, on both clocks, since it reaches the flip-flops and clock gates of both
if {$timing_mode eq "shift"} {
  set_input_budget clk $clk_late $clk_early $scan_budget [get_ports scan_en]
  set_input_budget cfg_clk $cfg_clk_late $cfg_clk_early $scan_budget [get_ports scan_en] 1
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
# both modes, so their delay is bounded and their hold is not checked. The bound counts from the cfg_clk edge and so
# leaves about 2.5 ns after the reset's budget.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# A reset's fall reaches each handshake output before the logic behind its port is in reset: within the period, less
# the port's budget and the setup uncertainty, of the fall reaching the synchronizer's third stage, a path of at
# least 30 ps that the bound adds. The block's sign-off holds the same bounds (specification, section "Port
# budgets"). In shift mode scan_mode holds the synchronized resets off, and the outputs keep the reset bound.
set reset_clear_credit 30
if {$timing_mode eq "shift"} {
  set reset_output_bounds [list band_ready $reset_bound core_ready $reset_bound sol_valid $reset_bound csr_ack $reset_bound]
} else {
  set reset_output_bounds [list \
    band_ready [expr {$clk_period - $band_budget - 25 + $reset_clear_credit}] \
    core_ready [expr {$clk_period - $core_budget - 25 + $reset_clear_credit}] \
    sol_valid [expr {$clk_period - $sol_budget - 25 + $reset_clear_credit}] \
    csr_ack [expr {$cfg_clk_period - $csr_budget - 25 + $reset_clear_credit}]]
}
set reset_output_delays [list band_ready [expr {$band_budget - $clk_late}] core_ready [expr {$core_budget - $clk_late}] \
  sol_valid [expr {$sol_budget - $clk_late}] csr_ack [expr {$csr_budget - $cfg_clk_late}]]
set reset_output_sources {band_ready rst_n core_ready rst_n sol_valid rst_n csr_ack {rst_n cfg_rst_n}}

# The bounds count from the pin. A path from a reset starts at its input delay and ends at the output's delay, so
# each limit adds both. Both edges are bounded, though only the fall matters.
foreach {reset_output reset_output_bound} $reset_output_bounds {
  # Bound of one handshake output from the resets that reach it, as above
  set_max_delay [expr {$reset_budget + $cfg_clk_late + [dict get $reset_output_delays $reset_output] + $reset_output_bound}] \
    -ignore_clock_latency -from [get_ports [dict get $reset_output_sources $reset_output]] -to [get_ports $reset_output]
}
