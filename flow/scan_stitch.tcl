# Halyard-ALF scan chains

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set buffer_master [$db findMaster $scan_buffer]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# Collect the scan flip-flops by clock, keeping each synchronizer's two stages together as one unit
set units [dict create clk {} cfg_clk {}]
set paired {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {$name in $paired} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    error "scan flip-flop $name is clocked from '$clock', which is no clock port"
  }
  set unit [list $inst]
  if {[string match $synchronizer_first_stage $name]} {
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second eq "NULL"} {
      error "no second stage for synchronizer $name"
    }
    lappend unit $second
    lappend paired [$second getName]
  } elseif {[string match [string map {stage1 stage2} $synchronizer_first_stage] $name]} {
    continue
  }
  dict lappend units $clock [list {*}[inst_centre $inst] $unit [[[$inst findITerm CLK] getNet] getName]]
}

# Order a group of units up its western half and back down its eastern half
proc serpentine {group} {
  set by_x [lsort -integer -index 0 $group]
  set half [expr {[llength $by_x] / 2}]
  concat [lsort -integer -index 1 [lrange $by_x 0 $half-1]] [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
}

# Order a clock's units branch by branch from west to east, each branch in groups of the tree's cluster size
# The tree builder gives each clock gate's branch a tree of its own and puts nearby registers under one leaf buffer.
# A chain step between leaves needs hold buffers in shift mode, so the chain should finish one group before the next.
proc leaf_order {units} {
  global clock_cluster_size
  set branches [dict create]
  foreach unit $units {
    dict lappend branches [lindex $unit 3] $unit
  }
  set ranked [lmap {branch members} $branches { list [lindex [centre_of $members] 0] $branch }]
  set order {}
  foreach item [lsort -integer -index 0 $ranked] {
    foreach group [split_by_place [dict get $branches [lindex $item 1]] $clock_cluster_size] {
      lappend order {*}[serpentine $group]
    }
  }
  return $order
}

# Cut the clk units into chains of equal count, and give cfg_clk its own chain
set clk_units [leaf_order [dict get $units clk]]
set clk_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_units] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $clk_units] / $clk_chains - 1}]
  lappend chains [lrange $clk_units $first $last]
}
if {$cfg_scan_chain != $clk_chains} {
  error "the cfg_clk chain must be the last one"
}
lappend chains [leaf_order [dict get $units cfg_clk]]

# Run each chain in the direction that puts its ends nearer its scan ports, since the wire from a far port is long
proc port_distance {block port unit} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}
}
set index 0
foreach chain $chains {
  set forward [expr {[port_distance $block "scan_in\[$index\]" [lindex $chain 0]] +
                     [port_distance $block "scan_out\[$index\]" [lindex $chain end]]}]
  set backward [expr {[port_distance $block "scan_in\[$index\]" [lindex $chain end]] +
                      [port_distance $block "scan_out\[$index\]" [lindex $chain 0]]}]
  if {$backward < $forward} {
    lset chains $index [lreverse $chain]
  }
  incr index
}

# Free the scan outputs from the constants that the RTL drives them with
proc free_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    if {[llength [$net getITerms]] || [llength [$net getBTerms]] > 1} {
      error "scan output $port shares its net with other loads"
    }
    if {![llength [lsearch -all -inline -not [lmap iterm [$inst getITerms] { $iterm getNet }] NULL]]} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# Stitch each chain from its scan input through every flip-flop to its scan output
# The scan flip-flops have only QN, so every stage inverts, which the shift test allows for.
set report [open $report_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  set length 0
  set last ""
  foreach unit $chain {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
      set last [$inst getName]
      incr length
    }
  }
  set output [free_output $block "scan_out\[$index\]"]
  set driver [driver_of $net]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  $bterm disconnect
  $bterm connect $net
  if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
  if {[string match $synchronizer_first_stage $last]} {
    error "chain $index ends on synchronizer stage $last"
  }
  puts $report "chain $index [lindex {clk cfg_clk} [expr {$index == $cfg_scan_chain}]] $length flip-flops, last $last"
  incr index
}
close $report

# Take apart any buffers that placement put on the scan enable, keeping their loads
proc enable_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      lappend found {*}[enable_loads $next]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
    } else {
      $iterm disconnect
      lappend found [list {*}[inst_centre $inst] $iterm]
    }
  }
  return $found
}

# Build the scan enable's own buffer tree: leaf buffers by place, then branches until the port drives few enough
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads [enable_loads $enable_net]
set load_count [llength $loads]
set limit $scan_enable_leaf_loads
set level 0
while {[llength $loads] > $scan_enable_branch_loads} {
  set drivers {}
  set group_index 0
  foreach group [split_by_place $loads $limit] {
    set name "scan_enable_level${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 2] connect $net
    }
    set location [centre_of $group]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend drivers [list {*}$location [$buffer findITerm A]]
    incr group_index
  }
  puts "Scan enable: level $level has $group_index buffers"
  set loads $drivers
  set limit $scan_enable_branch_loads
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $enable_net
}
puts "Scan enable: $load_count loads under $level levels of buffers"
puts "Scan chains: [llength $chains] stitched, see $report_dir/scan_chains.rpt"

global_connect
check_supplies $block
write_stage scan_stitch
