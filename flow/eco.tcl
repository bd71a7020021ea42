# Halyard-ALF timing ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

check_memories $block
set stage_start [clock milliseconds]

# Read the finished layout's extracted wires at each corner
set input_base [file rootname $::env(FLOW_INPUT)]
foreach corner {slow fast} {
  read_spef -corner $corner $input_base.spef
}

# Read the constraints again on the extracted wires, so that the port budgets count from the same registers' mean
# arrival as the sign-off timing's, which reads the wires first
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}

# Report the worst slack of each corner and side in ps, and the counts of limit violations
proc timing_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set figures ${corner}_[dict get {max setup min hold} $side] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc figures_line {figures} {
  dict with figures {
    format "slow setup %.1f, slow hold %.1f, fast setup %.1f, fast hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
      $slow_setup $slow_hold $fast_setup $fast_hold $slew $capacitance $fanout
  }
}

# List what misses the aims
proc missed_aims {figures} {
  global eco_setup_margin eco_hold_margin
  set missed {}
  dict with figures {
    if {$slew + $capacitance + $fanout > 0} {
      lappend missed limits
    }
    if {min($slow_setup, $fast_setup) < $eco_setup_margin} {
      lappend missed setup
    }
    if {min($slow_hold, $fast_hold) < $eco_hold_margin} {
      lappend missed hold
    }
  }
  return $missed
}

# Record each cell's master and place, each net's pins, and the extent of each net's wire
proc cell_places {block physical_masters} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $physical_masters} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc net_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# Compare two files byte by byte
proc same_files {first second} {
  if {[file size $first] != [file size $second]} {
    return 0
  }
  set channels [lmap name [list $first $second] { open $name rb }]
  set same 1
  while {$same} {
    lassign [lmap channel $channels { read $channel 1048576 }] one two
    if {$one ne $two} {
      set same 0
    } elseif {$one eq ""} {
      break
    }
  }
  foreach channel $channels {
    close $channel
  }
  return $same
}

# Find the masters of taps, fillers and decaps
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

# Find the switching ports whose net reaches a cell other than a buffer
# The setup repair can rebuild a port's buffer into the gates behind it, and every port that switches needs one.
proc unbuffered_ports {block} {
  set ports {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set port [get_ports [$term getName]]
    if {[$term getIoType] eq "INPUT" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -glob $masters TIE*] >= 0} {
      continue
    }
    if {[llength [lsearch -all -inline -not -glob $masters BUF*]]} {
      lappend ports $term
    }
  }
  return $ports
}

# Decide what needs repair
set before [timing_figures]
set repairs [missed_aims $before]
set bare_ports [unbuffered_ports $block]
if {[llength $bare_ports]} {
  lappend repairs ports
}
puts "ECO: before, [figures_line $before]"
set report [open $report_dir/eco.rpt w]
puts $report "Input $input_base.odb"
puts $report "Aims: setup $eco_setup_margin ps, hold $eco_hold_margin ps (repaired to $eco_hold_repair_margin ps), no slew, capacitance or fanout violation"
puts $report "Before: [figures_line $before]"

if {![llength $repairs]} {
  puts "ECO: nothing to repair, the layout is written unchanged"
  puts $report "Nothing to repair: every aim is met, and the layout is written unchanged"
} else {
  puts "ECO: repairing [join $repairs {, }]"
  puts $report "Repairs: [join $repairs {, }]"
  set cells_before [cell_places $block $physical_masters]
  set pins_before [net_pins $block]
  set wires_before [net_wires $block]

  # Repair the limits, then setup, with the registers and the clock nets held
  # Resizing a register would move its clock pin and have the router draw a leaf net of the tree anew.
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  set clock_nets [get_nets $clock_nets]
  set registers [all_registers -cells]
  set_dont_touch $registers
  set_dont_touch $clock_nets
  remove_fillers
  global_route -start_incremental

  # Lock the placed cells while buffering the ports, because the buffer is legalized at once and can shift a neighbour
  set repair_locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend repair_locked $inst
    }
  }

  # Buffer each bare port beside its pin
  foreach term $bare_ports {
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 1), [ord::dbu_to_microns [$core xMax]] - 2)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 1), [ord::dbu_to_microns [$core yMax]] - 2)}]
    set name [$term getName]
    if {[$term getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [[$term getNet] getName]] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer_net
    } else {
      insert_buffer -buffer_cell $eco_port_buffer -load_pins [get_ports $name] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer_net
    }
    puts "ECO: buffer added at port $name"
    puts $report "Port buffer added at $name"
  }
  foreach inst $repair_locked {
    $inst setPlacementStatus PLACED
  }

  if {"limits" in $repairs} {
    repair_design
  }
  if {"setup" in [missed_aims [timing_figures]]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  unset_dont_touch $clock_nets
  unset_dont_touch $registers
  hold_spares {logic clocking}

  # Repair hold, if still needed, on the nets of the ends under the repair's aim
  # Every other net and every cell is held, because a free repair also pads ends that already meet the aim: on one
  # layout it added 1,450 buffers and resized 59 cells for 24 ends.
  if {"hold" in [missed_aims [timing_figures]]} {
    set free_nets [dict create]
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_repair_margin -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      lappend ends [format "hold end %s %.1f ps" [get_full_name $end] [get_property $path slack]]
      foreach net [get_nets -of_objects $end] {
        dict set free_nets [get_full_name $net] 1
      }
    }
    set held_nets {}
    set held_cells {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
        lappend held_nets [$net getName]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $physical_masters} {
        lappend held_cells [$inst getName]
      }
    }
    set held_nets [get_nets $held_nets]
    set held_cells [get_cells $held_cells]
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    puts $report "Hold repair to $eco_hold_repair_margin ps on the nets of [llength $ends] ends"
    puts $report [join $ends \n]
    # Lock the placed cells too, because the repair legalizes each new buffer and can shift a neighbour by a site
    set hold_locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend hold_locked $inst
      }
    }
    repair_timing -hold -hold_margin $eco_hold_repair_margin -setup_margin $eco_hold_setup_margin \
      -max_buffer_percent $hold_buffer_percent
    foreach inst $hold_locked {
      $inst setPlacementStatus PLACED
    }
    unset_dont_touch $held_cells
    unset_dont_touch $held_nets
    hold_spares {logic clocking}
  }

  # Sort the cells into added, resized and removed
  set cells_after [cell_places $block $physical_masters]
  set added {}
  set resized {}
  set removed {}
  dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added $name
    } elseif {[lindex $place 0] ne [lindex [dict get $cells_before $name] 0]} {
      lappend resized $name
    }
  }
  dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed $name
    }
  }

  # Legalize the new and resized cells with every other cell locked
  set changed [dict create]
  foreach name [concat $added $resized] {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Stop if any other cell moved
  set moved {}
  dict for {name place} [cell_places $block $physical_masters] {
    if {[dict exists $cells_before $name] && ![dict exists $changed $name] && [lrange $place 1 end] ne [lrange [dict get $cells_before $name] 1 end]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "[llength $moved] unchanged cells moved in the ECO, such as [lrange $moved 0 4]"
  }

  # Take the wires off every net whose pins changed, so that the router draws it anew
  set pins_after [net_pins $block]
  set touched {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed [lindex $pin 0]]} {
        lappend touched $name
        break
      }
    }
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Route the touched nets again
  global_connect
  global_route -verbose -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_route_drc.rpt -verbose 1

  # Fill the rows again
  filler_placement $fill_cells
  global_connect

  # Report every change
  set rerouted [dict create]
  foreach name $touched {
    dict set rerouted $name 1
  }
  set wires_after [net_wires $block]
  dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
      dict set rerouted $name 1
    }
  }
  foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s at %.3f %.3f" [[$inst getMaster] getName] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach name $resized {
    puts $report "resized $name from [lindex [dict get $cells_before $name] 0] to [lindex [dict get $cells_after $name] 0]"
  }
  foreach name $removed {
    puts $report "removed $name [lindex [dict get $cells_before $name] 0]"
  }
  foreach name [dict keys $rerouted] {
    puts $report "rerouted $name"
  }
  set changes [format "%d cells added, %d resized, %d removed, %d nets rerouted, %d of them for changed pins" \
    [llength $added] [llength $resized] [llength $removed] [dict size $rerouted] [llength $touched]]
  puts $report "Changes: $changes"
  puts "ECO: $changes"
}

# Check the placement, supplies, port buffers and routing
check_placement -verbose -report_file_name $report_dir/final_placement.rpt
check_supplies $block
set bare_ports [unbuffered_ports $block]
if {[llength $bare_ports]} {
  error "[llength $bare_ports] switching ports have no buffer, such as [lmap term [lrange $bare_ports 0 4] { $term getName }]"
}
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]
set violations [count_route_violations $report_dir/final_drc.rpt]
puts "Routing: $violations violations and $antennas antenna faults in the final layout"

# Write the DEF and netlist
write_def $build_dir/final.def
write_verilog -remove_cells $physical_masters $build_dir/final.v

# Write the database before extraction, which drops the router's patches, and extract the changed layout
if {[llength $repairs]} {
  write_db $build_dir/final.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
}

# Copy an unchanged layout's database and wires, and stop if its DEF or netlist differs from the input's
# A database that is read and written again differs in its bytes though not in its design, so it is copied instead.
if {![llength $repairs]} {
  foreach extension {odb spef} {
    file copy -force $input_base.$extension $build_dir/final.$extension
  }
  foreach extension {def v} {
    if {![same_files $input_base.$extension $build_dir/final.$extension]} {
      error "nothing was repaired, but final.$extension differs from [file tail $input_base].$extension"
    }
    puts $report "final.$extension equals [file tail $input_base].$extension"
  }
  puts $report "final.odb and final.spef are copies of the input's"
  puts "ECO: final.def and final.v equal the input's, and the database and SPEF are copied"
}
puts "Stage final written to $build_dir/final.odb and .def"

# Report the final figures
set after [timing_figures]
puts $report "After: [figures_line $after]"
puts $report "Router violations $violations, antenna faults $antennas"
puts "ECO: after, [figures_line $after]"
set missed [missed_aims $after]
if {[llength $missed]} {
  puts $report "Aims missed after the ECO: [join $missed {, }]"
  puts "ECO: aims missed after the ECO: [join $missed {, }]"
}
close $report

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
set figures {}
foreach corner {slow fast} {
  foreach side {setup hold} {
    lappend figures [format "%s %s worst slack ps %.1f" $corner $side [dict get $after ${corner}_$side]]
  }
}
lappend figures "cells $cells" [format "cell area um2 %.1f" $cell_area] "router violations $violations" "antenna faults $antennas"

# Report how far ahead of the clk registers' mean the band port's early registers are clocked at the slow corner
# The port register skew bound is 5% of the period, and sign-off, which derates the tree, reads about 10% less.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_name [get_property [get_property $pin instance] liberty_cell]] ni $macro_masters} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest inf
foreach register [registers_named $early_port_registers] {
  set arrival [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_register [get_full_name $register]
  }
}
lappend figures [format "early port register lead ps %.1f (%s)" [expr {$mean_arrival - $earliest}] $earliest_register]
set file [open $report_dir/final.rpt w]
puts $file [join $figures \n]
close $file
foreach line $figures {
  puts "Final: $line"
}

# Report the clock gates' enable setup and hold at each corner, from the extracted wires
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {![llength $gate_enables]} {
  error "no clock gate enable pins found"
}
set file [open $report_dir/gating.rpt w]
puts $file "corner side worst_slack_ps gates ([llength $gate_enables] enable pins)"
foreach corner {slow fast} {
  foreach side {max min} {
    set worst inf
    foreach path [find_timing_paths -to $gate_enables -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [sta::time_ui_sta [get_property $path slack]])}]
    }
    if {$worst == inf} {
      error "no $side path to a clock gate enable at the $corner corner"
    }
    set line [format "%s %s %.1f" $corner [dict get {max setup min hold} $side] [expr {1e12 * $worst}]]
    puts $file $line
    puts "Gating: $line"
  }
}
close $file
report_checks -to $gate_enables -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/gating_paths.rpt

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/final_hold_paths.rpt
puts [format "ECO: stage took %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
