# Halyard-ALF timing study

set ::clock_tree_built 1
set flow_corners [list $::env(STUDY_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

# Read the constraints again once the wires are read, so that the port budgets count from the register nearest the
# mean arrival on the extracted wires, as in sign-off, and the wires again for the loads that the constraints set
read_spef -corner $::env(STUDY_CORNER) $::env(STUDY_SPEF)
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
read_spef -corner $::env(STUDY_CORNER) $::env(STUDY_SPEF)
set_propagated_clock [all_clocks]

set check $::env(STUDY_CHECK)
set slack_max $::env(STUDY_SLACK_MAX)
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set file [open $::env(STUDY_OUTPUT) w]
puts $file "slack_ps\tstartpoint\tendpoint\tlaunch_clock\tcapture_clock"
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set launch [get_full_name [get_property $end startpoint_clock]]
  set capture [get_full_name [get_property $end endpoint_clock]]
  puts $file [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] $start $finish $launch $capture]
}
close $file
puts "Study: [llength $ends] endpoints under $slack_max ps of $check slack written to $::env(STUDY_OUTPUT)"
