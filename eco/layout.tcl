# Halyard-ALF metal-only ECO

# Write into the ECO's own folder
set ::clock_tree_built 1
set ::env(FLOW_BUILD) $::env(ECO_BUILD)
source [file join [file dirname [info script]] .. flow setup.tcl]

check_memories $block
set stage_start [clock milliseconds]
set input $::env(FLOW_INPUT)
set change_script $::env(ECO_CHANGE)
puts "ECO: layout $input, change $change_script"

# Record each net's pins and wire
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
      lappend names "port [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A wire's length in um and a checksum of its whole encoding, so that any change of a segment or via shows
proc net_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] [list [ord::dbu_to_microns [$wire getLength]] [zlib crc32 $data]]
  }
  return $wires
}

set pins_before [net_pins $block]
set wires_before [net_wires $block]

# Commands of the change script
# The spares and their tie nets are held against repair, and a held object refuses new connections, so each edit
# frees what it touches and the stage holds it again once routed.
set released {}
set edits {}

proc free_for_edit {object} {
  global released
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend released $object
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net isSpecial]} {
    error "net $name is a supply net"
  }
  return $net
}

proc find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "$inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc pin_net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return ""
}

proc eco_net_of {inst_name pin_name} {
  set net [pin_net_name [find_pin $inst_name $pin_name]]
  if {$net eq ""} {
    error "$inst_name/$pin_name is on no net"
  }
  return $net
}

proc eco_make_net {name} {
  global edits
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend edits "make net $name"
  puts "ECO: make net $name"
}

proc eco_disconnect {inst_name pin_name net_name} {
  global edits
  set iterm [find_pin $inst_name $pin_name]
  set net [find_net $net_name]
  set current [pin_net_name $iterm]
  if {$current ne $net_name} {
    error "$inst_name/$pin_name is on [expr {$current eq {} ? {no net} : "net $current"}], not on $net_name"
  }
  free_for_edit [$iterm getInst]
  free_for_edit $net
  $iterm disconnect
  lappend edits "disconnect $inst_name/$pin_name from $net_name"
  puts "ECO: disconnect $inst_name/$pin_name from $net_name"
}

proc eco_connect {inst_name pin_name net_name} {
  global edits
  set iterm [find_pin $inst_name $pin_name]
  set net [find_net $net_name]
  set current [pin_net_name $iterm]
  if {$current ne ""} {
    error "$inst_name/$pin_name is still on net $current, disconnect it first"
  }
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [net_driver $net] ne ""} {
    error "$inst_name/$pin_name would be a second driver of $net_name, which [net_driver $net] drives"
  }
  free_for_edit [$iterm getInst]
  free_for_edit $net
  $iterm connect $net
  lappend edits "connect $inst_name/$pin_name to $net_name"
  puts "ECO: connect $inst_name/$pin_name to $net_name"
}

# Apply the change with the global routes open for edits
global_route -start_incremental
if {[catch {source $change_script} message options]} {
  set line ?
  regexp {\(file "[^"]*" line ([0-9]+)\)} [dict get $options -errorinfo] -> line
  error "[file tail $change_script] line $line: $message"
}

# Find the nets whose pins changed
set pins_after [net_pins $block]
set changed_nets {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed_nets $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    error "net $name was removed"
  }
}
if {![llength $changed_nets]} {
  error "$change_script changed no pin"
}
puts "ECO: [llength $edits] edits change the pins of [llength $changed_nets] nets"

# Take the wires off the changed nets and route them again
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -verbose -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]

# Hold the freed spares and tie nets again
foreach object $released {
  $object setDoNotTouch 1
}

# Sort the nets by what changed in their wiring
set wires_after [net_wires $block]
set rewired {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {0 0}}]
  set after [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {0 0}}]
  if {$before ne $after} {
    lappend rewired $name
  }
}
set rewired_unchanged {}
foreach name $rewired {
  if {$name ni $changed_nets} {
    lappend rewired_unchanged $name
  }
}

# Report the edits, the changed nets and the wiring
proc wire_microns {wires name} {
  expr {[dict exists $wires $name] ? [format %.3f [lindex [dict get $wires $name] 0]] : "none"}
}

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set report [open $report_dir/eco_layout.rpt w]
puts $report "Input $input"
puts $report "Change $change_script"
puts $report ""
puts $report "Edits"
foreach edit $edits {
  puts $report "  $edit"
}
puts $report ""
puts $report "Changed nets"
foreach name $changed_nets {
  puts $report "  $name"
  puts $report "    pins before: [expr {[dict exists $pins_before $name] ? [join [dict get $pins_before $name] {, }] : {new net}}]"
  puts $report "    pins after:  [join [dict get $pins_after $name] {, }]"
  puts $report "    wire um before [wire_microns $wires_before $name], after [wire_microns $wires_after $name]"
}
puts $report ""
puts $report "Other nets whose wiring changed"
foreach name $rewired_unchanged {
  puts $report "  $name: wire um before [wire_microns $wires_before $name], after [wire_microns $wires_after $name]"
}
set summary [format "%d nets with changed pins, %d nets with changed wiring, %d of them with unchanged pins" \
  [llength $changed_nets] [llength $rewired] [llength $rewired_unchanged]]
puts $report ""
puts $report "Changes: $summary"
puts $report "Router violations $route_violations, antenna faults $antennas"
close $report
puts "ECO: $summary"
puts "Routing: $route_violations violations and $antennas antenna faults after the ECO route"

# Stop at a violation left by the router
# Whether cells kept their masters and places is the sign-off's judgment against the base layout.
if {$route_violations > 0} {
  error "the router left $route_violations violations, see $report_dir/eco_route_drc.rpt"
}
set violations [count_route_violations $report_dir/eco_final_drc.rpt]
if {$violations > 0} {
  error "the layout has $violations routing violations, see $report_dir/eco_final_drc.rpt"
}

# Write the DEF and the netlist without the cells that have no logic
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
write_def $build_dir/final.def
write_verilog -remove_cells $physical_masters $build_dir/final.v

# Write the database before extraction, which drops the router's patches, and extract the changed layout
write_db $build_dir/final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
puts "Stage final written to $build_dir/final.odb, .def, .v and .spef"

# Report the worst slacks on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
foreach file $::env(FLOW_SDC) {
  read_sdc $file
}
foreach corner {slow fast} {
  foreach side {max min} {
    puts [format "ECO: %s %s worst slack ps %.1f" $corner [dict get {max setup min hold} $side] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
  }
}

# Report setup at SS to each register data pin on a changed net, but the tied pins of spare flip-flops
set path_report [open $report_dir/eco_paths.rpt w]
foreach name $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$iterm isOutputSignal] ||
        [[$iterm getMTerm] getName] ni {D SI} || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set path [lindex [find_timing_paths -to $pin -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "no timed path reaches [get_full_name $pin]"
    }
    set slack [get_property $path slack]
    puts [format "ECO: setup slack at SS to %s: %.1f ps" [get_full_name $pin] $slack]
    puts $path_report [format "%s %.1f" [get_full_name $pin] $slack]
    with_output_to_variable text { report_checks -to $pin -path_delay max -corner slow -digits 1 }
    puts $path_report $text
  }
}
close $path_report
puts [format "ECO: stage took %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
