# Halyard-ALF model port timing

source flow/settings.tcl
source tests/handoff/port_groups.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
puts "Model timing of $::env(CHECK_MODEL) at $corner in $mode mode"

# Read the corner's cell libraries for the port drivers, and the block's model
foreach file [kit_libraries $corner] {
  read_liberty $file
}
read_liberty $::env(CHECK_MODEL)

# Instantiate the block by its model
read_verilog tests/handoff/halyard_alf_wrapper.v
link_design halyard_alf_wrapper

# Read the integration constraints with sign-off's drivers and loads
set halyard_alf_mode $mode
set halyard_alf_corner $corner
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  set halyard_alf_layout $::env(FLOW_OUTLINE)
}
source $::env(CHECK_SDC)
set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin Y [all_inputs]
set_load $::env(CHECK_LOAD) [all_outputs]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

set output [open $::env(CHECK_OUTPUT) w]

# Record the register arrivals that the constraints took
foreach {clock late early} [list clk $clk_late $clk_early cfg_clk $cfg_clk_late $cfg_clk_early] {
  puts $output [join [list arrival $corner $mode $clock clock late $late constraints] \t]
  puts $output [join [list arrival $corner $mode $clock clock early $early constraints] \t]
}

# Write the worst slack of each port group
write_port_slacks $output $corner $mode
close $output
puts "Model port slacks written to $::env(CHECK_OUTPUT)"
