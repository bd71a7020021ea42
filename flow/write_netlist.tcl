# Halyard-ALF placed netlist

read_db $::env(FLOW_INPUT)

# Leave out taps, fill and decaps, which have no logic and no timing views
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(FLOW_OUTPUT)
puts "Netlist written to $::env(FLOW_OUTPUT) without [llength $physical_only] physical-only masters"
