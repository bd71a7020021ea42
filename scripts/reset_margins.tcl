# Halyard-ALF: margins of the handshake outputs' fall at a reset
#
# For each handshake output, from each reset pin that reaches it, at one corner in func mode:
#   bound slack: the slack of the reset constraints' bound on the output, which sign-off times
#   fall: the fall's delay from the pin to the output, late
#   clear: the fall's delay from the pin through the synchronizer's asynchronous clear into its third stage, early
#   margin: how long before the edge at which the logic behind the port is in reset, less the port's budget and the
#     setup uncertainty, the output falls when the reset falls just in time for the third stage's first edge:
#     period - budget - uncertainty + (mean arrival - third stage's arrival) + third stage's setup + clear - fall
# The bound takes a credit of 30 ps for the clear path, so margin - bound slack = clear - 30 + setup + mean - third
# stage's arrival, which the bound assumes to be at least 0.

source flow/settings.tcl

# The clear path runs through the synchronizers' clear-to-output arcs, which the timer leaves out unless asked before
# it builds its graph
set sta_preset_clear_arcs_enabled 1

set corner $::env(MARGIN_CORNER)
set period $::env(MARGIN_PERIOD)
puts "Reset margins of the routed layout at $corner, clk period $period ps"

foreach file [concat [kit_libraries $corner] $macro_libraries] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file [file join $::env(MARGIN_KIT) [file tail $file]]
  }
  read_liberty $file
}
read_verilog $::env(MARGIN_NETLIST)
link_design $::env(MARGIN_TOP)
read_spef $::env(MARGIN_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(CLK_PERIOD_PS) $period
foreach file $::env(MARGIN_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

# The constraints cut hold from the resets and between the clocks, which hides the clear path's early delay: lift
# those cuts, which bind no late path, for this measurement alone
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

proc one_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no path $args"
  }
  lindex $paths 0
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# The latest or earliest arrival of a reset's fall at a pin, counted from the reset pin
proc fall_delay {side reset to} {
  set path [[one_path $side -fall_from [get_ports $reset] -to $to -unconstrained] path]
  expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}
}

# Outputs: the reset pins, the synchronizer whose third stage puts the port's logic in reset, its clock, period and
# the port's budget
set outputs [list \
  band_ready {rst_n} u_clk_reset_sync clk $period 547 \
  core_ready {rst_n} u_clk_reset_sync clk $period 340 \
  sol_valid {rst_n} u_clk_reset_sync clk $period 380 \
  csr_ack {rst_n cfg_rst_n} u_bridge_cfg_reset_sync cfg_clk 5000 2500]

set output_file [open $::env(MARGIN_OUTPUT) w]
puts $output_file [join {corner period output reset bound_slack_ps fall_ps clear_ps third_stage_ps mean_ps setup_ps margin_ps} \t]
foreach {output resets sync clock clock_period budget} $outputs {
  set third [get_cells "$sync.stage3*"]
  set second [get_cells "$sync.stage2*"]
  if {[llength $third] != 1 || [llength $second] != 1} {
    error "no single third and second stage of $sync"
  }
  set third_name [get_full_name $third]
  set third_clock [get_property [get_pins $third_name/CLK] arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  set setup_path [one_path max -from [get_pins [get_full_name $second]/CLK] -to [get_pins $third_name/D]]
  # The library setup time of the third stage's D pin, as the check's margin
  set setup [sta::time_sta_ui [$setup_path margin]]
  foreach reset $resets {
    set bound_path [one_path max -from [get_ports $reset] -to [get_ports $output]]
    set bound_slack [get_property $bound_path slack]
    set fall [fall_delay max $reset [get_ports $output]]
    set clear [fall_delay min $reset [get_pins $third_name/D]]
    set margin [expr {$clock_period - $budget - 25 + ($mean - $third_clock) + $setup + $clear - $fall}]
    set row [list $corner $period $output $reset [format %.1f $bound_slack] [format %.1f $fall] [format %.1f $clear] \
      [format %.1f $third_clock] [format %.1f $mean] [format %.1f $setup] [format %.1f $margin]]
    puts $output_file [join $row \t]
    puts [format "  %-10s from %-9s bound slack %7.1f ps, fall %6.1f ps, clear %6.1f ps, third stage %6.1f ps against a mean of %6.1f ps, setup %5.1f ps, margin %7.1f ps" \
      $output $reset $bound_slack $fall $clear $third_clock $mean $setup $margin]
    if {$margin < $bound_slack} {
      puts "  the bound's credit does not hold here: the margin is below the bound's slack"
    }
  }
}
close $output_file
puts "Reset margins written to $::env(MARGIN_OUTPUT)"
