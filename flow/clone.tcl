# Halyard-ALF register cloning

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set inverter_master [$db findMaster $clone_inverter]

# Keep one load free on every register for the scan chain that is stitched later
set data_loads [expr {$clone_max_loads - 1}]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the loads of a net at the leaves of its buffer and inverter tree as {x y pin parity}, where parity counts
# the inversions on the way
proc leaves {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend ::tree $inst
        lappend found {*}[leaves $next [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]]
      }
    } else {
      lappend found [list {*}[inst_centre $inst] $iterm $parity]
    }
  }
  return $found
}

proc place_near {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Find the operand, phase and stall registers of the sequencer
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $clone_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  error "no register matches $clone_patterns"
}

# Give each group of loads its own copy of the register, near them
set cloned 0
set copies 0
set report [open $report_dir/clone.rpt w]
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set name [$register getName]
  set output [output_iterm $register]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set ::tree {}
  set loads [leaves $net 0]
  if {[llength $loads] <= $data_loads} {
    puts $report "$name [llength $loads] loads"
    continue
  }
  set groups [split_by_place $loads $data_loads]

  # Take the old buffer tree apart
  foreach leaf $loads {
    [lindex $leaf 2] disconnect
  }
  foreach inst $::tree {
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL" && $old ne $net && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $inst
  }

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $register
      set copy_net $net
    } else {
      set copy [odb::dbInst_create $block [$register getMaster] ${name}_clone$index]
      foreach iterm [$register getITerms] {
        set source [$iterm getNet]
        if {$source ne "NULL" && [$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $source
        }
      }
      set copy_net [odb::dbNet_create $block ${name}_clone${index}_net]
      [output_iterm $copy] connect $copy_net
      place_near $copy [centre_of $group]
      incr copies
    }
    set inverted [lsearch -all -inline -index 3 $group 1]
    set direct [lsearch -all -inline -index 3 $group 0]
    foreach leaf $direct {
      [lindex $leaf 2] connect $copy_net
    }
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block $inverter_master ${name}_clone${index}_inverter]
      [$inverter findITerm A] connect $copy_net
      set inverted_net [odb::dbNet_create $block ${name}_clone${index}_inverted]
      [$inverter findITerm Y] connect $inverted_net
      foreach leaf $inverted {
        [lindex $leaf 2] connect $inverted_net
      }
      place_near $inverter [centre_of $inverted]
    }
    incr index
  }
  incr cloned
  puts $report "$name [llength $loads] loads in [llength $groups] groups, [llength $::tree] repeaters removed"
}
close $report
puts "Cloning: $cloned of [llength $registers] registers split into $copies copies, at most $data_loads data loads each"

global_connect
check_supplies $block
write_stage clone
