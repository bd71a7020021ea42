# Halyard-ALF flat port timing

source flow/settings.tcl
source tests/handoff/port_groups.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef $::env(CHECK_SPEF)
puts "Flat timing of the routed layout at $corner in $mode mode"

# Read the corner's libraries, the sequential ones from their run-time copies
foreach file [concat [kit_libraries $corner] $macro_libraries] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file [file join $::env(CHECK_KIT) [file tail $file]]
  }
  read_liberty $file
}

# Read the routed netlist and its extracted wires
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $spef

# Read the sign-off constraints as sign-off does, after the tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
foreach file $::env(CHECK_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the wires again, since the loads that the constraints set after an arrival query reach only a fresh reading
read_spef $spef

# Stop at a loaded net without parasitics
# Unread inputs and unused adder carries drive nothing, and have no wires to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set loaded_unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -of_objects $driver]
  } else {
    set net [get_nets $name]
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded_unannotated $name
  }
}
if {[llength $loaded_unannotated]} {
  error "[llength $loaded_unannotated] loaded nets have no parasitics, such as [lrange $loaded_unannotated 0 4]"
}
puts "  parasitics on every loaded net, $unannotated drivers without loads left out"

# Stop at a register that no clock edge reaches, such as one behind a clock gate held open in shift mode
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked [lmap pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    continue
  }
  get_full_name $pin
}]
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins have no clock arrival, such as [lrange $unclocked 0 4]"
}
puts "  a clock arrival at every one of [llength $clock_pins] register clock pins"

set output [open $::env(CHECK_OUTPUT) w]

# Measure the clock arrival at the register nearest each clock's mean
# This is the register that the sign-off constraints take as the budgets' reference.
foreach clock {clk cfg_clk} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend registers [list [get_full_name $pin] $late $early [expr {($late + $early) / 2}]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 3 }]] / [llength $registers]}]
  set nearest [lindex [lsort -real -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 3] - $mean)}] {*}$register
  }]] 0]
  lassign $nearest offset pin late early
  puts $output [join [list arrival $corner $mode $clock clock late [format %.2f $late] $pin] \t]
  puts $output [join [list arrival $corner $mode $clock clock early [format %.2f $early] $pin] \t]
  puts [format "  %s arrival at %s: late %.2f ps, early %.2f ps, mean of %d registers %.2f ps" \
    $clock $pin $late $early [llength $registers] $mean]
}

# Write the worst slack of each port group
write_port_slacks $output $corner $mode
close $output
puts "Flat port slacks written to $::env(CHECK_OUTPUT)"
