# Halyard-ALF clock tree

source [file join [file dirname [info script]] setup.tcl]

check_memories $block
set stage_start [clock milliseconds]

# Estimate clock wires on the trunk layer, since the platform's one clock value is about M2's
# Extraction rules, where the hooks give them, price every wire by its layer and take over again.
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Take the memories' clock pins off the net, so that the builder gives them no tree of their own
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $memory_clock_pin]
    lappend memory_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# Build the tree, with each clock gate's branch balanced against the free branches
# The hooks add the options that only the tool at hand knows, such as a bound on skew.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr {*}$clock_tree_options
report_cts -out_file $report_dir/cts_tree.rpt

# Follow a clock net up through the tree's buffers to the net that a port drives
proc clock_source {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# Collect the buffered nets of each clock's free tree, from its register leaves up to its port
set free_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  while {$registers && ![dict exists $free_nets $net]} {
    dict set free_nets $net ""
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
dict for {net source} $free_nets {
  dict set free_nets $net [clock_source $net]
}

# Estimate the tree's wires for the arrivals that place the early and memory clock buffers
estimate_parasitics -placement

# Clock the band port's input registers ahead of the others, from leaf buffers of their own
# Their hold at the fast corner, counted from the registers' mean arrival, takes buffers that are twice as slow at the
# slow corner, so each picosecond of early clock saves more setup in those buffers than it costs at the capture.
# The valid and ready registers take less lead than the data registers, since their hold has room to spare and their
# setup from band_valid is the band port's tightest.
set arrivals [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] { get_property $pin arrival_max_rise }]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set control_names [lmap register [registers_named $early_control_registers] { get_full_name $register }]
set data_items {}
set control_items {}
foreach register [registers_named $early_port_registers] {
  set inst [sta::sta_to_db_inst $register]
  if {[get_full_name $register] in $control_names} {
    lappend control_items [concat [inst_centre $inst] [list $inst]]
  } else {
    lappend data_items [concat [inst_centre $inst] [list $inst]]
  }
}
set early_master [[ord::get_db] findMaster $early_port_buffer]
set index 0
set emptied {}
set early_feeds [dict create]
set early_report [open $report_dir/early_clock.rpt w]
foreach {items advance} [list $data_items $early_port_advance $control_items $early_control_advance] {
  set latest [expr {$mean_arrival - $advance}]
  foreach group [split_by_place $items $early_port_cluster] {
    lassign [centre_of $group] x y

    # Find the nearest net of the free clk tree that switches early enough, but not far earlier
    set best NULL
    set best_distance inf
    dict for {net net_source} $free_nets {
      set driver [$net getFirstOutput]
      if {$net_source ne "clk" || $driver eq "NULL"} {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      if {$arrival > $latest || $arrival < $latest - $early_port_window} {
        continue
      }
      lassign [inst_centre [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no net of the clk tree switches within $early_port_window ps before [format %.1f $latest] ps"
    }

    # Hang the group's registers on a new buffer at their centre
    set buffer [odb::dbInst_create $block $early_master early_clock_buffer_$index]
    set net [odb::dbNet_create $block early_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    dict set early_feeds $best 1
    foreach item $group {
      set pin [[lindex $item 2] findITerm CLK]
      lappend emptied [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$x - [$early_master getWidth] / 2}] [expr {$y - [$early_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set line [format "Early clock: %d band port registers from %s through %s, %.1f um from its driver" [llength $group] \
      [$best getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
    puts $line
    puts $early_report $line
    incr index
  }
}

# Take out the leaf buffers that drive nothing now
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    puts $early_report "Early clock: removed [$driver getName], which drove nothing"
    dict unset free_nets $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
close $early_report

# Give each memory a clock buffer beside its clock pin, fed from the nearest net of its own clock's free tree that
# switches a set time before the registers on average. The memories need 50 ps of hold on every input and have setup
# time to spare there, so an early clock saves hold buffers and gives the read data more time. The buffer keeps the
# wire to a far tree net off the memory's 25 fF pin.
set clock_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
foreach {pin source} $memory_clocks {
  set arrivals [lmap register [all_registers -clock [get_clocks $source] -clock_pins] {
    get_property $register arrival_max_rise
  }]
  set latest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $memory_clock_advance}]

  # Place the buffer just outside the memory's halo, level with the pin
  set memory [$pin getInst]
  set memory_box [$memory getBBox]
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  if {[$box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$box xMax]} {
    set x [expr {[$memory_box xMin] - $gap - [$clock_buffer_master getWidth]}]
  } else {
    set x [expr {[$memory_box xMax] + $gap}]
  }

  # Find the nearest tree net that switches early enough, but not far earlier
  set best NULL
  set best_distance inf
  dict for {net net_source} $free_nets {
    set driver [$net getFirstOutput]
    if {$net_source ne $source || $driver eq "NULL" || [dict exists $early_feeds $net]} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival > $latest || $arrival < $latest - $memory_clock_window} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net of the $source tree switches within $memory_clock_window ps before [format %.1f $latest] ps"
  }

  # Join the buffer between that net and the memory's clock pin
  set buffer [odb::dbInst_create $block $clock_buffer_master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x [expr {$y - [$clock_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Memory clock: %s from %s through %s, %.1f um from the net's nearest load" [$memory getName] \
    [$best getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

detailed_placement

# Hold the spare flip-flops and gates now that the tree reaches them
hold_spares clocking

# Read the constraints again with the tree built, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report one stage's worst slack at each corner, in ps
proc corner_slacks {stage} {
  global report_dir
  set line $stage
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
file delete $report_dir/slack.rpt
corner_slacks cts_built

# Report the late clock arrival of each gate's registers against the free registers of each clock, and of the memories
set branches [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_name [get_property [get_property $pin instance] liberty_cell]] in $macro_masters} {
    continue
  }
  set branch "[get_name [lindex [get_property $pin clocks] 0]] free"
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  while {$driver ne ""} {
    set inst [get_property $driver instance]
    if {[string match ICG* [get_name [get_property $inst liberty_cell]]]} {
      set branch [get_full_name $inst]
      break
    }
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] 0]
  }
  dict lappend branches $branch [get_property $pin arrival_max_rise]
}
foreach {pin source} $memory_clocks {
  dict set branches [[$pin getInst] getName] [get_property [get_pins [[$pin getInst] getName]/$memory_clock_pin] arrival_max_rise]
}

# Stop at a memory clocked after the registers' mean arrival
set clk_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_name [get_property [get_property $pin instance] liberty_cell]] ni $macro_masters} {
    lappend clk_arrivals [get_property $pin arrival_max_rise]
  }
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]
foreach {pin source} $memory_clocks {
  set memory [[$pin getInst] getName]
  set lead [expr {$clk_mean - [dict get $branches $memory]}]
  puts [format "Memory clock: %s arrives %.1f ps before the clk registers' mean" $memory $lead]
  if {$lead <= 0} {
    error [format "memory %s is clocked %.1f ps after the registers' mean" $memory [expr {-$lead}]]
  }
}

set report [open $report_dir/cts_branches.rpt w]
puts $report "branch registers min mean max (ps, late arrival at the slow corner)"
dict for {branch arrivals} $branches {
  puts $report [format "%s %d %.1f %.1f %.1f" $branch [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
close $report

# Report latency and skew
report_clock_latency -scenes slow -digits 1 > $report_dir/cts_latency_slow.rpt
report_clock_latency -scenes fast -digits 1 > $report_dir/cts_latency_fast.rpt
report_clock_skew -scenes slow -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_skew.rpt

# Repair setup at the slow corner and hold at both, then legalize the new cells
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_mac_stages $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
global_connect
check_supplies $block

# Report timing after the tree
estimate_parasitics -placement
corner_slacks cts_repaired
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/cts_hold_paths.rpt
report_design_area
puts [format "Stage cts took %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

write_stage cts
