# Halyard-ALF synthesis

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

# Keep every register of the RTL under its own name and polarity, because the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Build the multiply-accumulate stages to one aim, so that they stay balanced
foreach {stage from to} $mac_stages {
  set_max_delay $mac_stage_aim -from [get_cells $from] -to [get_cells $to]
}

# Build and write
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 5 > $out/timing.rpt
