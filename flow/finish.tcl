# Halyard-ALF finishing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

check_memories $block
set stage_start [clock milliseconds]

# Fill every gap in the rows, keeping the taps, and join the fillers' supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/finish_placement.rpt
check_supplies $block

# Check the routing once more
set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
set violations [count_route_violations $report_dir/finish_drc.rpt]
puts "Routing: $violations violations and $antennas antenna faults in the finished layout"

# Write the database and DEF before extraction, which drops the router's patches
write_stage finish

# Write the netlist without the cells that have no logic
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/finish.v

# Extract the routed wires and report timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/finish.spef
}
set figures {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend figures [format "%s %s worst slack ps %.1f" $corner [dict get {max setup min hold} $side] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
  }
}

# Count the logic cells and their area
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ni $physical_masters} {
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
lappend figures "cells $cells" [format "cell area um2 %.1f" $cell_area] "router violations $violations" "antenna faults $antennas"
set report [open $report_dir/finish.rpt w]
puts $report [join $figures \n]
close $report
foreach line $figures {
  puts "Finish: $line"
}
report_design_area

# Report the clocks and the worst paths
report_clock_latency -scenes slow -digits 1 > $report_dir/finish_latency_slow.rpt
report_clock_latency -scenes fast -digits 1 > $report_dir/finish_latency_fast.rpt
report_clock_skew -scenes slow -digits 1 > $report_dir/finish_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/finish_skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/finish_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/finish_hold_paths.rpt
puts [format "Finish: stage took %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
