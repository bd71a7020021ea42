# Halyard-ALF power grid

source [file join [file dirname [info script]] setup.tcl]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid, whose M8 and M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's design rules want wider cut pitches above M6 than pdngen's default via arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Memory grid, reaching their M4 supply pins from the M5 straps
define_pdn_grid -name memories -macro -cells [join $macro_masters |] -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Stop at a supply pin or grid shape left open
check_supplies $block
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

write_stage pdn
