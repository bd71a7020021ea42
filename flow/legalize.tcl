# Halyard-ALF legal placement

source [file join [file dirname [info script]] setup.tcl]

check_memories $block
check_constraints $block

# Put a buffer beside the pin of every port that switches, once scan has taken its ports
buffer_ports

# Repair slew and load on the nets that cloning and scan added, and setup on the placed wires, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_mac_stages $setup_margin
detailed_placement
optimize_mirroring

# Fix the spare cells where legalization put them, so that no later stage moves them
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose -report_file_name $report_dir/legalize_placement.rpt
global_connect
check_supplies $block

# Report timing at legal placement
estimate_parasitics -placement
set report [open $report_dir/legalize.rpt w]
puts $report [format "worst setup slack ps %.1f" [sta::worst_slack -max]]
puts $report [format "total negative setup slack ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "worst hold slack ps %.1f" [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/legalize_paths.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end > $report_dir/legalize_endpoints.rpt

# Report the worst paths of each multiply-accumulate stage
report_mac_stages $report_dir/mac_stages.rpt

write_stage legalize
