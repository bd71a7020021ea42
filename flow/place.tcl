# Halyard-ALF global placement

source [file join [file dirname [info script]] setup.tcl]

check_memories $block
check_constraints $block

# Place the cells, weighting nets by timing
set start [clock milliseconds]
global_placement -timing_driven -density $placement_density -random_seed $placement_seed
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "Global placement took %.1f s" $seconds]

# Report timing at placement
estimate_parasitics -placement
set report [open $report_dir/place.rpt w]
puts $report [format "global placement seconds %.1f" $seconds]
puts $report [format "worst setup slack ps %.1f" [sta::worst_slack -max]]
puts $report [format "total negative setup slack ps %.1f" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end > $report_dir/place_endpoints.rpt

check_supplies $block
write_stage place
