# Halyard-ALF layout setup

source [file join [file dirname [info script]] settings.tcl]

set top $::env(FLOW_TOP)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the slow and fast corners, or those that the stage names, each with the memories' one typical view
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach file [concat [set ${corner}_libraries] $macro_libraries] {
    read_liberty -corner $corner $file
  }
}

# Read the previous stage, or the synthesized netlist
if {[info exists ::env(FLOW_INPUT)] && $::env(FLOW_INPUT) ne ""} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
}
set block [ord::get_db_block]

# Read the constraints, stopping at any name that matches nothing
utl::teeStringBegin
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
set sdc_messages [utl::teeStringEnd]
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|matche[sd] nothing|no match}]
if {[llength $unmatched]} {
  error "the constraints name objects that do not exist:\n[join $unmatched \n]"
}

source $platform_dir/setRC.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
set_dont_use $dont_use_cells
if {[llength [[$block getTech] getLayers]] && [llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Hold the spare cells and their tie nets, so that no repair sizes, removes or merges them
# A held cell refuses new connections, so an island's flip-flops, gate and clock net are held only once scan has
# stitched them and the tree is built.
proc spare_objects {kinds} {
  global block spare_prefix
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $spare_prefix* $name] && [regexp {_(flop|gate)_[0-9]+$} $name] == ($kinds eq "clocking")} {
      lappend cells $name
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $spare_prefix* $name] && [regexp {_(low_[0-9]+|high|clock)$} $name -> kind] &&
        ($kind eq "clock") == ($kinds eq "clocking")} {
      lappend nets $name
    }
  }
  list $cells $nets
}

proc hold_spares {kinds} {
  foreach kind $kinds {
    lassign [spare_objects $kind] cells nets
    if {[llength $cells]} {
      set_dont_touch [get_cells $cells]
    }
    if {[llength $nets]} {
      set_dont_touch [get_nets $nets]
    }
  }
}

hold_spares [expr {[info exists ::clock_tree_built] ? {logic clocking} : {logic}}]

# Stop at a supply pin left off the grid
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
  puts "Supplies: every supply pin is connected"
}

# Write the stage's database and DEF
proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "Stage $name written to $build_dir/$name.odb and .def"
}

# Split placed items {x y ...} into groups of at most the limit, halving along the wider spread
proc split_by_place {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set first_groups [expr {($groups + 1) / 2}]
  set second_groups [expr {$groups - $first_groups}]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set cut [expr {round(double($count) * $first_groups / $groups)}]
  set cut [expr {max(min($cut, $first_groups * $limit), $count - $second_groups * $limit)}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $limit] [split_by_place [lrange $sorted $cut end] $limit]
}

# The mean place of items {x y ...}
proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stop at a memory that is unplaced, off the grid, outside the core or on another memory
proc check_memories {block} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "memory $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "memory $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      error "memory $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "memories $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Memories: [expr {[llength $boxes] / 2}] placed legally"
}
# Stop at any endpoint or port that the constraints leave untimed
# Scan inputs that no chain reaches yet and the asynchronous resets, which only a set_max_delay bounds, are left out.
proc check_constraints {block} {
  global asynchronous_inputs
  set text [with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  }]
  set untimed {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $name in $asynchronous_inputs} {
      continue
    }
    if {[regexp {^(.*)/SI$} $name -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        continue
      }
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    puts $report
    error "the constraints leave [llength $untimed] pins or ports untimed, such as [lrange $untimed 0 4]"
  }
  puts "Constraints: every endpoint, port and register clock is timed"
}

# Registers of the multiply-accumulate stages
proc registers_named {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    error "no register matches $patterns"
  }
  return $found
}

# Report the slowest paths of each multiply-accumulate stage, one to an endpoint
# Clock skew orders the paths by slack rather than by delay, so the check takes the longest delay of them all.
proc report_mac_stages {file_name} {
  global mac_stages mac_stage_paths
  set file [open $file_name w]
  foreach {stage from to} $mac_stages {
    with_output_to_variable text {
      report_checks -path_delay max -from [registers_named $from] -to [registers_named $to] \
        -group_path_count $mac_stage_paths -endpoint_path_count 1 -format full -digits 2
    }
    puts $file "Stage $stage"
    puts $file $text
  }
  close $file
}

# Repair the multiply-accumulate stages to the flow's aim with every other cell held, then the rest with the stages held
# The aims come off at once, since the sign-off constraints bound no stage, and take no margin, so that a wide margin
# for the rest does not press the stages further. Without the holds, a repair that sees the aims missed resizes the
# whole design for area and loses slack elsewhere. Registers stay held for their hold paths, and the nets of the cloned
# registers too, since a rebuilt cone would otherwise join them and break their limit of loads.
proc repair_mac_stages {margin} {
  global block mac_stages mac_stage_repair_aim clone_patterns
  set ends {}
  foreach {stage from to} $mac_stages {
    foreach register [registers_named $to] {
      lappend ends [get_pins [get_full_name $register]/D]
    }
  }
  set stage_cells [dict create]
  foreach cell [get_fanin -to $ends -only_cells] {
    if {![get_property [get_property $cell liberty_cell] is_sequential]} {
      dict set stage_cells [get_full_name $cell] 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $stage_cells [$inst getName]] && ![[$inst getMaster] isBlock] && ![string match $::spare_prefix* [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set held [get_cells $held]
  set register_nets [get_nets -of_objects [get_pins -of_objects [registers_named $clone_patterns] -filter "direction == output"]]

  set_dont_touch $held
  set_dont_touch $register_nets
  foreach {stage from to} $mac_stages {
    set_max_delay -ignore_clock_latency $mac_stage_repair_aim -from [registers_named $from] -to [registers_named $to]
  }
  repair_timing -setup -setup_margin 0
  foreach {stage from to} $mac_stages {
    unset_path_exceptions -setup -from [registers_named $from] -to [registers_named $to]
  }
  unset_dont_touch $register_nets
  unset_dont_touch $held
  puts "Stages: repaired to $mac_stage_repair_aim ps with [dict size $stage_cells] cells free"

  # Repair the rest of the design once more with the stages held, the cells that the repair added to them included
  # Left free, the buffers that it added on a register's fan-out were sized down for area, which took the multiply
  # stage at legal placement from 481 to 550 ps at 748 ps.
  set stage_cells {}
  foreach cell [get_fanin -to $ends -only_cells] {
    if {![get_property [get_property $cell liberty_cell] is_sequential]} {
      lappend stage_cells $cell
    }
  }
  set_dont_touch $stage_cells
  repair_timing -setup -setup_margin $margin
  unset_dont_touch $stage_cells
}
