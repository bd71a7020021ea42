# Write the input delays that the constraints give each input port in one mode, as the timer holds them

source flow/settings.tcl
foreach file [concat [kit_libraries SS] $macro_libraries] {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set ::SIGNOFF_MODE $::env(CHECK_MODE)
foreach file $::env(CHECK_SDC) {
  source $file
}
write_sdc -no_timestamp -digits 3 $::env(CHECK_OUTPUT)
