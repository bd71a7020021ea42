# Place-and-route tool settings

# Have wire estimates follow the kit's extraction rules rather than the flat values of setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
