# Halyard-ALF routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

check_memories $block
set stage_start [clock milliseconds]

# Report one step's worst slack at each corner, in ps
proc corner_slacks {step} {
  global report_dir
  set line $step
  foreach corner {slow fast} {
    foreach side {max min} {
      append line [format " %s_%s %.1f" $corner [dict get {max setup min hold} $side] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
    }
  }
  set file [open $report_dir/slack.rpt a]
  puts $file $line
  close $file
  puts "Slack: $line"
}

proc seconds_since {start} {
  expr {round(([clock milliseconds] - $start) / 1000.0)}
}

# Route globally, stopping at any overflow
lassign [split $signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set step_start [clock milliseconds]
global_route -verbose -guide_file $build_dir/route.guide -congestion_report_file $report_dir/congestion.rpt
puts "Routing: global route took [seconds_since $step_start] s"
estimate_parasitics -global_routing
corner_slacks global_route

# Repair timing on the global routes, then route the changed nets again
# The incremental route prints its final congestion report only when verbose, and that report gives the overflow that
# detailed routing starts from.
set step_start [clock milliseconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_mac_stages $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose -report_file_name $report_dir/route_placement.rpt
global_connect
global_route -verbose -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
puts "Routing: repair on global routes took [seconds_since $step_start] s"
estimate_parasitics -global_routing
corner_slacks global_route_repaired
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/global_route_hold_paths.rpt
report_design_area

# Stop before detailed routing if setup at the slow corner is far from met
set slow_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$slow_setup < -$route_setup_limit} {
  error [format "setup misses by %.1f ps at the slow corner after repair on global routes, beyond the %s ps allowed" \
    [expr {-$slow_setup}] $route_setup_limit]
}

# Check antennas on the global routes
puts "Antennas: [check_antennas -report_file $report_dir/antennas_global.rpt] nets break the rules on global routes"

# Route in detail
set step_start [clock milliseconds]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
puts "Routing: detailed route took [seconds_since $step_start] s"

# Check antennas and the router's rules on the routed design
puts "Antennas: [check_antennas -report_file $report_dir/antennas.rpt] nets break the rules after detailed routing"
puts "Routing: [detailed_route_num_drvs] violations left"

puts "Routing: stage took [seconds_since $stage_start] s"
write_stage route
