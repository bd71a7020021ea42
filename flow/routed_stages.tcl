# Halyard-ALF multiply-accumulate stages on the routed layout

set ::clock_tree_built 1
set flow_corners slow
source [file join [file dirname [info script]] setup.tcl]

# Time the extracted wires at the slow corner
read_spef -corner slow $build_dir/final.spef
set_propagated_clock [all_clocks]

# Report the stages and their worst setup slack
report_mac_stages $report_dir/mac_stages_routed.rpt
puts [format "Stage report written to %s, worst setup slack at the slow corner %.1f ps" \
  $report_dir/mac_stages_routed.rpt [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
