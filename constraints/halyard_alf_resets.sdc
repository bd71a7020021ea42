# Halyard-ALF reset constraints
# Read after the block's constraints, whose mode, periods and port budgets they take. The layout stages before the
# ECO stage read the block's constraints alone; the ECO stage and sign-off read both.

# cfg_clk: resets, south, with the register port's budget in both modes
set reset_budget 2500
set reset_reference [at_mean_arrival cfg_clk]
set_input_delay {*}$reset_reference -max $reset_budget [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$reset_reference -min 0 [get_ports {rst_n cfg_rst_n}]

# A reset's fall must reach each handshake output before the logic behind its port is in reset. The synchronizer's
# third stage takes the fall at the first edge after it, and the logic is in reset from the edge after that. So
# with the fall just in time for that first edge, the output must be low its port's budget before the next edge:
# within the period, less the budget and the setup uncertainty, of the fall reaching the third stage. That path
# holds at least the synchronizer's clear-to-output delay, 30 ps at FF in every threshold flavour, which the bound
# adds. In shift mode scan_mode holds the synchronized resets off, and the outputs keep the reset bound.
set reset_clear_credit 30
if {$mode eq "shift"} {
  set reset_output_bounds [list band_ready $reset_bound core_ready $reset_bound sol_valid $reset_bound csr_ack $reset_bound]
} else {
  set reset_output_bounds [list \
    band_ready [expr {$clk_period - $band_budget - 25 + $reset_clear_credit}] \
    core_ready [expr {$clk_period - $core_budget - 25 + $reset_clear_credit}] \
    sol_valid [expr {$clk_period - $sol_budget - 25 + $reset_clear_credit}] \
    csr_ack [expr {$cfg_clk_period - 2500 - 25 + $reset_clear_credit}]]
}
set reset_output_budgets [list band_ready $band_budget core_ready $core_budget sol_valid $sol_budget csr_ack 2500]
set reset_output_sources {band_ready rst_n core_ready rst_n sol_valid rst_n csr_ack {rst_n cfg_rst_n}}

# The bounds count from the pin. A path from a reset starts at its input delay and the clock arrival at the delay's
# reference register (none before the clock tree), and ends at the output's delay, so each limit adds the three.
# Both edges are bounded, though only the fall matters.
set reset_start $reset_budget
if {[llength $reset_reference] == 4} {
  set reset_start [expr {$reset_start + [get_property [lindex $reset_reference 3] arrival_max_rise]}]
}
foreach {reset_output reset_output_bound} $reset_output_bounds {
  # Bound of one handshake output from the resets that reach it, as above
  set_max_delay [expr {$reset_start + [dict get $reset_output_budgets $reset_output] + $reset_output_bound}] -ignore_clock_latency \
    -from [get_ports [dict get $reset_output_sources $reset_output]] -to [get_ports $reset_output]
}
