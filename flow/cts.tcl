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

# Take the memories' and the band port's early registers' clock pins off the net, so that the builder gives them no tree
# They are clocked ahead of the registers from branches of their own, which the tree's coarse leaves cannot give.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $memory_clock_pin]
    if {[[$pin getNet] getName] ne "clk"} {
      error "memory [$inst getName] is not clocked by clk"
    }
    lappend memory_pins $pin
    $pin disconnect
  }
}
set control_names [lmap register [registers_named $early_control_registers] { get_full_name $register }]
set data_items {}
set control_pins {}
foreach register [registers_named $early_port_registers] {
  set inst [sta::sta_to_db_inst $register]
  set pin [$inst findITerm CLK]
  if {[[$pin getNet] getName] ne "clk"} {
    error "band port register [$inst getName] is not clocked by clk directly"
  }
  if {[$inst getName] in $control_names} {
    lappend control_pins $pin
  } else {
    lappend data_items [concat [inst_centre $inst] [list $pin]]
  }
  $pin disconnect
}

# Build the tree, with each clock gate's branch balanced against the free branches
# The hooks add the options that only the tool at hand knows, such as a bound on skew.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr {*}$clock_tree_options
report_cts -out_file $report_dir/cts_tree.rpt

# Find the root net, the first net below the clk port that branches, and the net that feeds its driver
set root_net [[$block findBTerm clk] getNet]
while {[llength [$root_net getITerms]] == 1} {
  set load [[lindex [$root_net getITerms] 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]]} {
    break
  }
  set root_net [[$load findITerm Y] getNet]
}
set root_driver [[$root_net getFirstOutput] getInst]
lassign [inst_centre $root_driver] root_x root_y

# Feed the early branches from a buffer of their own beside the root buffer, on the root buffer's input
# The root buffer drives the whole tree and takes about 40 ps at SS, which the early branches cannot spare.
set early_root_master [[ord::get_db] findMaster $early_root_buffer]
set early_root [odb::dbInst_create $block $early_root_master early_clock_root]
set early_root_net [odb::dbNet_create $block early_root_clock]
$early_root_net setSigType CLOCK
[$early_root findITerm A] connect [[$root_driver findITerm A] getNet]
[$early_root findITerm Y] connect $early_root_net
$early_root setLocation [expr {$root_x - [$early_root_master getWidth] / 2}] [expr {$root_y - [$early_root_master getHeight] / 2}]
$early_root setPlacementStatus PLACED

# Take the registers' mean arrival from the tree's estimated wires
estimate_parasitics -placement
set arrivals [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] { get_property $pin arrival_max_rise }]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Make a branch: a driver fed from the early root through a chain of delay buffers, and its net
proc make_branch {name loads} {
  global block early_root_net early_branch_buffer branch_centres
  set master [[ord::get_db] findMaster $early_branch_buffer]
  set driver [odb::dbInst_create $block $master ${name}_driver]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm A] connect $early_root_net
  [$driver findITerm Y] connect $net
  set x 0
  set y 0
  foreach pin $loads {
    $pin connect $net
    lassign [inst_centre [$pin getInst]] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  dict set branch_centres ${name}_driver [list $x $y]
  place_on_branch $driver ${name}_driver 0 1
  return $driver
}

# Place a branch's cell a share of the way from the root buffer to the centre of the branch's loads
proc place_on_branch {inst branch index count} {
  global root_x root_y branch_centres
  lassign [dict get $branch_centres $branch] x y
  set share [expr {double($index) / $count}]
  set master [$inst getMaster]
  $inst setLocation [expr {round($root_x + $share * ($x - $root_x)) - [$master getWidth] / 2}] \
    [expr {round($root_y + $share * ($y - $root_y)) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Give a branch's driver a chain of delay buffers, replacing the chain it had
# The chain and the driver stand evenly from the root buffer towards the loads, so that the branch's delay lies in
# cells rather than in one long wire, and scales from SS to FF as the tree's does.
proc set_delay {driver count} {
  global block early_root_net early_delay_buffer
  set input [$driver findITerm A]
  while {[$input getNet] ne $early_root_net} {
    set delay [[[$input getNet] getFirstOutput] getInst]
    set net [$input getNet]
    $input disconnect
    $input connect [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
  set master [[ord::get_db] findMaster $early_delay_buffer]
  for {set k 0} {$k < $count} {incr k} {
    set delay [odb::dbInst_create $block $master [$driver getName]_delay_$k]
    set net [odb::dbNet_create $block [$driver getName]_delayed_$k]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    place_on_branch $delay [$driver getName] $k [expr {$count + 1}]
  }
  place_on_branch $driver [$driver getName] $count [expr {$count + 1}]
}

set branch_centres [dict create]

# Hang each group of 16 band port data registers on a leaf buffer at its centre, and the leaves on one branch
set leaf_master [[ord::get_db] findMaster $early_port_buffer]
set leaf_inputs {}
set data_pins {}
set index 0
foreach group [split_by_place $data_items $early_port_cluster] {
  lassign [centre_of $group] x y
  set leaf [odb::dbInst_create $block $leaf_master early_clock_buffer_$index]
  set net [odb::dbNet_create $block early_clock_$index]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  foreach item $group {
    [lindex $item 2] connect $net
    lappend data_pins [lindex $item 2]
  }
  $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
  $leaf setPlacementStatus PLACED
  lappend leaf_inputs [$leaf findITerm A]
  incr index
}

# Clock the valid and ready registers from a branch of their own, with less lead than the data registers
# Their setup from band_valid is the band port's tightest and their hold has room to spare.
set branches [list \
  [make_branch band_data_clock $leaf_inputs] $data_pins [expr {$mean_arrival - $early_port_advance}] $early_port_window \
  [make_branch band_control_clock $control_pins] $control_pins [expr {$mean_arrival - $early_control_advance}] $early_port_window]

# Give each memory a buffer beside its clock pin, on a branch of its own
# The memories need 50 ps of hold on every input and have setup time to spare there, so an early clock saves hold
# buffers and gives the read data more time. The buffer keeps the long branch wire off the memory's 25 fF pin.
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
foreach pin $memory_pins {
  set memory [$pin getInst]
  set memory_box [$memory getBBox]
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  if {[$box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$box xMax]} {
    set x [expr {[$memory_box xMin] - $gap - [$memory_master getWidth]}]
  } else {
    set x [expr {[$memory_box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $memory_master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x [expr {$y - [$memory_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend branches [make_branch memory_branch_clock_$index [list [$buffer findITerm A]]] [list $pin] \
    [expr {$mean_arrival - $memory_clock_advance}] $memory_clock_window
  incr index
}

# The mean late arrival of a branch's clock pins
proc branch_arrival {pins} {
  set arrivals [lmap pin $pins { get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Delay each branch to arrive within its window, as late as one delay buffer allows
# The first two passes measure each branch's arrival without a chain and with one buffer, for a first count, and
# later passes move each count by one until its branch lies in its window. The chain's cells spread out as it grows,
# so one buffer's step only estimates the next.
set counts [dict create]
set first [dict create]
for {set pass 0} {$pass <= 15} {incr pass} {
  estimate_parasitics -placement
  set settled 1
  foreach {driver pins latest window} $branches {
    set arrival [branch_arrival $pins]
    set name [$driver getName]
    if {$pass == 0} {
      dict set first $name $arrival
      dict set counts $name 1
      set settled 0
    } elseif {$pass == 1} {
      set step [expr {$arrival - [dict get $first $name]}]
      if {$step <= 0} {
        error "a delay buffer on $name moves its arrival by [format %.1f $step] ps"
      }
      dict set counts $name [expr {min($early_delay_limit, max(0, int(floor(($latest - [dict get $first $name]) / $step))))}]
      set settled 0
    } elseif {$arrival > $latest} {
      if {[dict get $counts $name] == 0} {
        error [format "%s arrives at %.1f ps with no delay buffer, after its latest %.1f ps" $name $arrival $latest]
      }
      dict incr counts $name -1
      set settled 0
    } elseif {$arrival < $latest - $window} {
      dict incr counts $name
      set settled 0
    }
  }
  if {$settled} {
    break
  }
  if {$pass == 15} {
    foreach {driver pins latest window} $branches {
      puts [format "Early clock: %s with %d delay buffers arrives at %.1f ps, window %.1f to %.1f" [$driver getName] \
        [dict get $counts [$driver getName]] [branch_arrival $pins] [expr {$latest - $window}] $latest]
    }
    error "the early branches found no delay within their windows"
  }
  foreach {driver pins latest window} $branches {
    set_delay $driver [dict get $counts [$driver getName]]
  }
}

# Report each branch
set early_report [open $report_dir/early_clock.rpt w]
foreach {driver pins latest window} $branches {
  set arrival [branch_arrival $pins]
  set line [format "Early clock: %s to %d clock pins, %d delay buffers, arrival %.1f ps, %.1f ps before the registers' mean (window %.1f to %.1f)" \
    [$driver getName] [llength $pins] [dict get $counts [$driver getName]] $arrival [expr {$mean_arrival - $arrival}] \
    [expr {$mean_arrival - $latest}] [expr {$mean_arrival - $latest + $window}]]
  puts $line
  puts $early_report $line
}

# Stop where a band port register leads the registers' mean by more than the clock check's port register skew allows
# The branches' windows bound their mean arrivals, and a branch's earliest register leads its mean by a few ps.
set earliest {}
set earliest_lead -inf
foreach {driver pins latest window} [lrange $branches 0 7] {
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set lead [expr {$mean_arrival - [get_property [get_pins $name/[[$pin getMTerm] getName]] arrival_max_rise]}]
    if {$lead > $earliest_lead} {
      set earliest $name
      set earliest_lead $lead
    }
  }
}
set line [format "Early clock: port register %s leads the registers' mean by %.1f ps (limit %.1f)" $earliest \
  $earliest_lead $early_port_lead_limit]
puts $line
puts $early_report $line
close $early_report
if {$earliest_lead > $early_port_lead_limit} {
  error "the band port's early clock leads by more than the port register skew allows"
}

detailed_placement

# Hold the spare flip-flops and gates now that the tree reaches them
hold_spares clocking

# Read the constraints again with the tree built, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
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
foreach pin $memory_pins {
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
foreach pin $memory_pins {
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
