# Place-and-route tool settings

# Have wire estimates follow the kit's extraction rules rather than the flat values of setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Bound the clock tree's skew, which the tree builder would otherwise spend on data paths
set clock_tree_options [list -max_skew $clock_max_skew]

# Count the router's violations on the layout as it stands, routing nothing
proc count_route_violations {report_file} {
  detailed_route -check_only -output_drc $report_file -verbose 0
  detailed_route_num_drvs
}
