# Halyard-ALF clock tree by level

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Walk the clk tree from its port, level by level, through buffers and clock gates
set early_names {early_clock_root *_clock_driver *_clock_driver_delay_* early_clock_buffer_* memory_clock_buffer_*}
proc early {name} {
  global early_names
  foreach pattern $early_names {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set nets [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set level 0
set report [open $::env(CLOCK_LEVELS_REPORT) w]
puts $report "level buffers gates early_cells mean_fanout wire_um"
while {[llength $nets]} {
  set next {}
  set buffers 0
  set gates 0
  set early_cells 0
  set loads 0
  set wire 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      set wire [expr {$wire + [ord::dbu_to_microns [[$net getWire] getLength]]}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set kind buffer
      } elseif {[string match ICG* $master]} {
        set kind gate
      } else {
        continue
      }
      set output [[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[early [$inst getName]]} {
        incr early_cells
      } elseif {$kind eq "gate"} {
        incr gates
      } else {
        incr buffers
      }
      incr loads [expr {[llength [$output getITerms]] - 1}]
      lappend next $output
    }
  }
  set drivers [expr {$buffers + $gates + $early_cells}]
  if {$drivers} {
    puts $report [format "%d %d %d %d %.1f %.1f" $level $buffers $gates $early_cells [expr {double($loads) / $drivers}] $wire]
  } else {
    puts $report [format "%d 0 0 0 0.0 %.1f" $level $wire]
  }
  set nets $next
  incr level
}
close $report
puts "Clock levels written to $::env(CLOCK_LEVELS_REPORT)"
