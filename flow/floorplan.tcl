# Halyard-ALF floorplan

source [file join [file dirname [info script]] setup.tcl]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc on_grid {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# Sum the synthesized cells and the memories
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed (settings); the utilisation it gives is reported
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Find the memories by master, in name order
proc memories {macros name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set accumulators [memories $macros fakeram7_256x256]
set buffers [memories $macros fakeram_256x64]
if {[llength $accumulators] != 2 || [llength $buffers] != 4} {
  error "expected two fakeram7_256x256 and four fakeram_256x64, found [llength $accumulators] and [llength $buffers]"
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Memory %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Place the accumulator memories in the south-east, facing each other across the lanes' channel
set accumulator_width [um [[[lindex $accumulators 0] getMaster] getWidth]]
set east_x [on_grid [expr {$core_right - $solver_strip - $accumulator_width}] 0.432]
set west_x [on_grid [expr {$east_x - $accumulator_channel - $accumulator_width}] 0.432]
place_memory [lindex $accumulators 0] $west_x $core_bottom MY
place_memory [lindex $accumulators 1] $east_x $core_bottom R0

# Place the input buffer memories along the north edge as two facing pairs, one pair per buffer half
# Memory origins sit on the 0.048 um grid so that their M4 pins meet the M4 tracks.
set buffer_width [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set pair_width [expr {2 * $buffer_width + $buffer_channel}]
set buffer_y [on_grid [expr {$core_top - $buffer_height}] 0.048]
set pair_x [on_grid [expr {($core_left + $core_right) / 2 - $pair_width - $band_pin_gap / 2}] 0.432]
set pair_index 0
foreach {west east} $buffers {
  if {$pair_index == 1 && $input_buffer_east_pair eq "edge"} {
    set pair_x [on_grid [expr {$core_right - $pair_width}] 0.432]
  }
  incr pair_index
  place_memory $west $pair_x $buffer_y MY
  place_memory $east [on_grid [expr {$pair_x + $buffer_width + $buffer_channel}] 0.432] $buffer_y R0
  lappend pair_edges $pair_x [expr {$pair_x + $pair_width}]
  set pair_x [on_grid [expr {$pair_x + $pair_width + $band_pin_gap}] 0.432]
}

# Keep cells out of a halo round each memory
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut the rows round the memories and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every signal pin in the order that an earlier layout's abstract gives along each edge
# A derivative in another outline keeps the earlier layout's pin order, so that a top can take either. South, west and
# east pins keep their share of the edge's length, and the north pins keep their distance from the middle of the
# die, since the band pins' gap between the input buffer pairs is centred on it and equally wide in both outlines.
# Each pin goes to the nearest track of its layer, and at least two tracks beyond its neighbour.
proc lef_pins {path} {
  set pins {}
  set width 0
  set height 0
  set name ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set width [lindex $words 1]; set height [lindex $words 3] }
      PIN { set name [lindex $words 1] }
      END { if {[lindex $words 1] eq $name} { set name "" } }
      LAYER { if {$name ne "" && ![dict exists $pins $name]} { set layer [lindex $words 1] } }
      RECT {
        if {$name ne "" && ![dict exists $pins $name]} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          dict set pins $name [list $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
            [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        }
      }
    }
  }
  close $file
  if {$width <= 0 || $height <= 0 || [dict size $pins] == 0} {
    error "$path gives no size or no pins"
  }
  return [list $width $height $pins]
}

proc track_of {layer direction} {
  global block
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$direction eq "x"} {
    return [list [um [lindex [$grid getGridX] 0]] [expr {[um [lindex [$grid getGridX] 1]] - [um [lindex [$grid getGridX] 0]]}]]
  }
  return [list [um [lindex [$grid getGridY] 0]] [expr {[um [lindex [$grid getGridY] 1]] - [um [lindex [$grid getGridY] 0]]}]]
}

proc place_pins_in_order {path} {
  global block die_width die_height
  lassign [lef_pins $path] old_width old_height pins
  set signal {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set name [$bterm getName]
      if {![dict exists $pins $name]} {
        error "$name has no pin in $path"
      }
      lappend signal $name
    }
  }
  if {[llength $signal] != [dict size [dict filter $pins script {name value} {expr {[lindex $value 0] ne "M8" && [lindex $value 0] ne "M9"}}]]} {
    error "$path has signal pins that the netlist lacks"
  }
  set edges [dict create north {} south {} west {} east {}]
  foreach name $signal {
    lassign [dict get $pins $name] layer x y w h
    set distances [dict create west $x east [expr {$old_width - $x}] south $y north [expr {$old_height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict lappend edges $edge [list $name $layer $x $y $w $h]
  }
  set placed 0
  foreach edge {north south west east} {
    set along [expr {$edge in {north south} ? 2 : 3}]
    set last ""
    foreach pin [lsort -real -index $along [dict get $edges $edge]] {
      lassign $pin name layer x y w h
      set axis [expr {$edge in {north south} ? "x" : "y"}]
      lassign [track_of $layer $axis] offset pitch
      switch -- $edge {
        north { set position [expr {$x - $old_width / 2.0 + $die_width / 2.0}] }
        south { set position [expr {$x * $die_width / $old_width}] }
        default { set position [expr {$y * $die_height / $old_height}] }
      }
      set track [expr {round(($position - $offset) / $pitch)}]
      if {$last ne "" && $track < $last + 2} {
        set track [expr {$last + 2}]
      }
      set last $track
      set position [expr {$offset + $track * $pitch}]
      switch -- $edge {
        north { set location [list $position [expr {$die_height - $h / 2.0}]] }
        south { set location [list $position [expr {$h / 2.0}]] }
        west { set location [list [expr {$w / 2.0}] $position] }
        east { set location [list [expr {$die_width - $w / 2.0}] $position] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $w $h]
      incr placed
    }
  }
  puts "Pins: $placed signal pins placed in the order of $path"
}

# Group the pins by port prefix
set sides [dict create north {} west {} east {} bridge {} clocks {} scan {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^band_} { dict lappend sides north $name }
    {^core_} { dict lappend sides west $name }
    {^sol_} { dict lappend sides east $name }
    {^(csr_|cfg_)} { dict lappend sides bridge $name }
    {^(clk|rst_n)$} { dict lappend sides clocks $name }
    {^scan_} { dict lappend sides scan $name }
    default {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        error "port $name has no side"
      }
    }
  }
}

# Band pins between the buffer pairs, register port in the south-west, clocks mid-south, scan in the south-east
set band_left [expr {[lindex $pair_edges 1] + $macro_halo}]
set band_right [expr {[lindex $pair_edges 2] - $macro_halo}]
if {![info exists pin_order_view]} {
  set_io_pin_constraint -pin_names [dict get $sides north] -region top:$band_left-$band_right
  set_io_pin_constraint -pin_names [dict get $sides west] -region left:*
  set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
  set_io_pin_constraint -pin_names [dict get $sides bridge] -region bottom:0-[expr {0.4 * $die_width}]
  set_io_pin_constraint -pin_names [dict get $sides clocks] -region bottom:[expr {0.4 * $die_width}]-[expr {0.6 * $die_width}]
  set_io_pin_constraint -pin_names [dict get $sides scan] -region bottom:[expr {0.6 * $die_width}]-$die_width
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  place_pins_in_order $pin_order_view
}

# Report the outline
set report [open $report_dir/floorplan.rpt w]
puts $report [format "synthesized cell area um2 %.1f" $cell_area]
puts $report [format "memory area um2 %.1f" $macro_area]
puts $report [format "core um %.3f x %.3f" $core_width $core_height]
puts $report [format "die um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilisation %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_width / $core_height}]]
close $report
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_stage floorplan
