# Halyard-ALF hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]

# Read the finished layout
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)

# Give the cut layers the kit's via resistance
# The technology LEF has none, and only the platform's RC script names it, in kilohms a cut.
set rc_script [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_script] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    puts "Via $via [expr {$kilohms * 1000.0}] ohm"
  }
}
close $rc_script

# Extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "Parasitics written to $::env(HANDOFF_SPEF)"
