# Halyard-ALF scan flip-flop swap

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port to drive the scan enables"
}

# Replace each plain flip-flop by its scan twin under the same name, which has the same D, CLK and QN pins
# The asynchronous reset flip-flops of the reset synchronizers have no scan twin and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    continue
  }
  if {![dict exists $scan_flop_map $kind]} {
    lappend kept $master
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $scan_flop_map $kind]_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flip-flops swapped, [llength $kept] left without scan"
foreach master [lsort -unique $kept] {
  puts "  kept [llength [lsearch -all $kept $master]] of $master"
}

write_stage scan_swap
