# Synthesis of one unit, to count its cells

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUTPUT)
source $::env(FLOW_SETTINGS)
file mkdir $out

# Read the cells, macros last because the first library sets the units
foreach file $slow_libraries {
  read_liberty $file
}
foreach file $macro_libraries {
  read_liberty $file
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the unit with its clock alone
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
set sdc [open $out/unit.sdc w]
puts $sdc "create_clock -name clk -period $::env(SYNTH_PERIOD_PS) \[get_ports clk\]"
close $sdc
read_sdc $out/unit.sdc

# Build and count
synthesize
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
