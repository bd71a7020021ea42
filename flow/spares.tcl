# Halyard-ALF spare cells

source [file join [file dirname [info script]] setup.tcl]

check_memories $block
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the masters of the mix and their total width
set masters {}
set mix_width 0
foreach {kind name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell master $name"
  }
  dict set masters $kind [list $master $count]
  incr mix_width [expr {$count * [$master getWidth]}]
}
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set cells_width [expr {$mix_width + 3 * [$tie_low getWidth]}]
set widest [tcl::mathfunc::max {*}[lmap {kind entry} $masters { [lindex $entry 0] getWidth }]]

# Size an island of some rows, leaving each row room for its widest cell
proc island_size {rows} {
  global cells_width widest row_height
  list [expr {$cells_width / $rows + $widest}] [expr {$rows * $row_height}]
}

# Collect the areas that no island may touch: the memories' halos and other blockages
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps_keep_out {x0 y0 x1 y1} {
  global keep_out
  foreach box $keep_out {
    if {$x0 < [lindex $box 2] && [lindex $box 0] < $x1 && $y0 < [lindex $box 3] && [lindex $box 1] < $y1} {
      return 1
    }
  }
  return 0
}

# Estimate each bin's wiring from the placed nets' bounding boxes, spread evenly over each box
set bin [ord::microns_to_dbu $spare_congestion_bin]
set bins_x [expr {int(ceil(double([$core xMax] - [$core xMin]) / $bin))}]
set bins_y [expr {int(ceil(double([$core yMax] - [$core yMin]) / $bin))}]
array set demand {}
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set demand($i,$j) 0.0
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [expr {max([tcl::mathfunc::min {*}$xs], [$core xMin])}]
  set x1 [expr {min([tcl::mathfunc::max {*}$xs], [$core xMax] - 1)}]
  set y0 [expr {max([tcl::mathfunc::min {*}$ys], [$core yMin])}]
  set y1 [expr {min([tcl::mathfunc::max {*}$ys], [$core yMax] - 1)}]
  set i0 [expr {($x0 - [$core xMin]) / $bin}]
  set i1 [expr {($x1 - [$core xMin]) / $bin}]
  set j0 [expr {($y0 - [$core yMin]) / $bin}]
  set j1 [expr {($y1 - [$core yMin]) / $bin}]
  set share [expr {double($x1 - $x0 + $y1 - $y0) / (($i1 - $i0 + 1) * ($j1 - $j0 + 1))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set demand($i,$j) [expr {$demand($i,$j) + $share}]
    }
  }
}

# Take the mean over the bins that hold standard cells
set used_bins {}
foreach key [array names demand] {
  lassign [split $key ,] i j
  set x0 [expr {[$core xMin] + $i * $bin}]
  set y0 [expr {[$core yMin] + $j * $bin}]
  if {![overlaps_keep_out $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]]} {
    lappend used_bins $demand($key)
  }
}
set mean_demand [expr {[tcl::mathop::+ {*}$used_bins] / [llength $used_bins]}]
set demand_limit [expr {$spare_congestion_limit * $mean_demand}]

proc congested {x y} {
  global core bin bins_x bins_y demand demand_limit
  set i [expr {min(max(($x - [$core xMin]) / $bin, 0), $bins_x - 1)}]
  set j [expr {min(max(($y - [$core yMin]) / $bin, 0), $bins_y - 1)}]
  expr {$demand($i,$j) > $demand_limit}
}

# Test whether an island centred at a point fits clear of the keep-out areas and the busy bins
proc island_fits {x y {busy 0} {rows 2}} {
  global core
  lassign [island_size $rows] width height
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  expr {![overlaps_keep_out $x0 $y0 $x1 $y1] && ($busy || ![congested $x $y])}
}

# Put islands on a grid over the standard-cell area
set pitch [ord::microns_to_dbu $spare_pitch]
set centres {}
set skipped_busy 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[island_fits $x $y]} {
      lappend centres [list $x $y grid 2]
    } elseif {[congested $x $y]} {
      incr skipped_busy
    }
  }
}
set grid_islands [llength $centres]

# Find the nearest point to a place where an island fits, searching rings of site rows outwards
# A register in a busy channel gets its island inside the channel only if no quiet place lies within reach.
proc nearest_fit {x y {radius ""}} {
  global row_height spare_cover
  if {$radius eq ""} {
    set radius $spare_cover
  }
  set steps [expr {int([ord::microns_to_dbu $radius] / $row_height)}]
  foreach busy {0 1} {
    for {set step 0} {$step <= $steps} {incr step} {
      for {set dx -$step} {$dx <= $step} {incr dx} {
        foreach dy [lsort -unique [list [expr {$step - abs($dx)}] [expr {abs($dx) - $step}]]] {
          set px [expr {$x + $dx * $row_height}]
          set py [expr {$y + $dy * $row_height}]
          foreach rows {2 3 4} {
            if {[island_fits $px $py $busy $rows]} {
              return [list $px $py $rows]
            }
          }
        }
      }
    }
  }
  error "no place for a spare island within reach of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Add an island at each group of control registers with no island near its centre
set control {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $spare_control_registers {
    if {[string match $pattern $name]} {
      lappend control [concat [inst_centre $inst] [list $name]]
      break
    }
  }
}
if {![llength $control]} {
  error "no register matches the control register patterns"
}
set near [ord::microns_to_dbu $spare_control_near]
foreach group [split_by_place $control $spare_control_group] {
  lassign [centre_of $group] x y
  set distance inf
  foreach centre $centres {
    set distance [expr {min($distance, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  if {$distance <= $near} {
    continue
  }

  lassign [nearest_fit $x $y] px py rows
  lappend centres [list $px $py control $rows]
}

# Add an island beside each named register with no island near it
set near [ord::microns_to_dbu $spare_near_distance]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set named 0
  foreach pattern $spare_near_registers {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  if {!$named || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance inf
  foreach centre $centres {
    set distance [expr {min($distance, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  if {$distance > $near} {
    lassign [nearest_fit $x $y $spare_near_distance] px py rows
    lappend centres [list $px $py near $rows]
  }
}

# Add an island beside each control register that is still out of reach
set cover [ord::microns_to_dbu $spare_cover]
foreach register $control {
  lassign $register x y
  set distance inf
  foreach centre $centres {
    set distance [expr {min($distance, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
  }
  if {$distance > $cover} {
    lassign [nearest_fit $x $y] px py rows
    lappend centres [list $px $py reach $rows]
  }
}

# Top the islands up to the set count, each beside the control register farthest from any island
while {[llength $centres] < $spare_count} {
  set farthest {}
  set farthest_distance -1
  foreach register $control {
    lassign $register x y
    set distance inf
    foreach centre $centres {
      set distance [expr {min($distance, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
    }
    if {$distance > $farthest_distance} {
      set farthest $register
      set farthest_distance $distance
    }
  }
  lassign [nearest_fit {*}[lrange $farthest 0 1]] px py rows
  lappend centres [list $px $py count $rows]
}
if {[llength $centres] > $spare_count} {
  error "[llength $centres] spare islands are needed for reach, more than the $spare_count set"
}

# Build each island in its rows from its centre, with its tie cells
set scan_enable [$block findNet $scan_enable_port]
set clock_net [[$block findBTerm clk] getNet]
set report [open $report_dir/spares.rpt w]
puts $report [format "mean estimated wiring %.1f um a bin, limit %.1f, %d grid points skipped as busy" \
  [ord::dbu_to_microns [expr {round($mean_demand)}]] [ord::dbu_to_microns [expr {round($demand_limit)}]] $skipped_busy]
set spares {}
set index 0
foreach centre $centres {
  lassign $centre cx cy origin rows
  lassign [island_size $rows] width height
  set island [format %02d $index]
  set prefix $spare_prefix$island
  set row_y [expr {[$core yMin] + (($cy - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + (($cx - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set start_x $x
  set row 0
  set cells {}

  # Create the cells of the mix in order, then the ties
  foreach {kind name count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $kind $k [lindex [dict get $masters $kind] 0]]
    }
  }
  lappend cells [list tie_low 0 $tie_low] [list tie_low 1 $tie_low] [list tie_high 0 $tie_high]
  set created [dict create]
  foreach cell $cells {
    lassign $cell kind k master
    if {$row < $rows - 1 && $x + [$master getWidth] > $start_x + $width} {
      incr row
      set x $start_x
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
    $inst setLocation $x [expr {$row_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    dict set created ${kind}_$k $inst
    lappend spares $inst
    incr x [$master getWidth]
  }

  # Tie the logic spares' inputs low, half of them on each tie cell
  set low_nets {}
  foreach k {0 1} {
    set net [odb::dbNet_create $block ${prefix}_low_$k]
    [[dict get $created tie_low_$k] findITerm L] connect $net
    lappend low_nets $net
  }
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $created tie_high_0] findITerm H] connect $high
  set tied 0
  dict for {key inst} $created {
    if {[string match {flop_*} $key] || [string match {gate_*} $key] || [string match {tie_*} $key]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $low_nets [expr {$tied / $spare_tie_low_loads}]]
        incr tied
      }
    }
  }
  if {$tied >= 2 * $spare_tie_low_loads} {
    error "island $island has $tied tied inputs, more than its tie cells take"
  }

  # Clock both flip-flops from the island's gate, which the first flip-flop shuts
  set gate [dict get $created gate_0]
  set clock [odb::dbNet_create $block ${prefix}_clock]
  set enable [odb::dbNet_create $block ${prefix}_enable]
  $clock setSigType CLOCK
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm ENA] connect $enable
  [$gate findITerm GCLK] connect $clock
  foreach k {0 1} {
    set flop [dict get $created flop_$k]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm D] connect [expr {$k == 0 ? $high : [lindex $low_nets 1]}]
  }
  [[dict get $created flop_0] findITerm QN] connect $enable

  puts $report [format "island %s %s at %.3f %.3f, %d cells in %d rows" $island $origin [ord::dbu_to_microns $cx] \
    [ord::dbu_to_microns $cy] [dict size $created] $rows]
  incr index
}
close $report

# Hold the spares, so that no repair sizes, removes or merges them
hold_spares logic
global_connect
check_supplies $block
set origins [lmap centre $centres { lindex $centre 2 }]
set near_islands [llength [lsearch -all $origins near]]
puts [format "Spares: %d islands (%d on the grid, %d at groups of control registers,%s %d within reach of the rest, %d to make up the count), %d cells" \
  $index $grid_islands [llength [lsearch -all $origins control]] \
  [expr {$near_islands ? " $near_islands near named registers," : ""}] [llength [lsearch -all $origins reach]] \
  [llength [lsearch -all $origins count]] [llength $spares]]

write_stage spares
