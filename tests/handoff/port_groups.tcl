# Port group slacks

# Port groups: name, inputs, outputs, checks and modes
# The constraints check no hold from the resets, and time scan_en in shift mode alone.
set port_groups {
  band {band_valid band_data[*]} {band_ready} {setup hold} {func shift}
  core {core_valid core_data[*]} {core_ready} {setup hold} {func shift}
  solver {sol_ready} {sol_valid sol_data[*]} {setup hold} {func shift}
  register {csr_req csr_write csr_addr[*] csr_wdata[*]} {csr_ack csr_rdata[*]} {setup hold} {func shift}
  scan {scan_in[*]} {scan_out[*]} {setup hold} {func shift}
  scan_en {scan_en} {} {setup hold} {shift}
  reset {rst_n cfg_rst_n} {} {setup} {func shift}
}

# Return the worst slack in ps and its endpoint, or NA where no path is timed
# Output paths are taken from the clocks alone, since the reset group holds the paths from the resets.
proc worst_port_slack {direction ports side} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -from [all_clocks] -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return {NA -}
  }
  set path [lindex $paths 0]
  list [format %.2f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]
}

# Write one row a group, direction and check
proc write_port_slacks {file corner mode} {
  global port_groups
  foreach {group inputs outputs checks modes} $port_groups {
    if {$mode ni $modes} {
      continue
    }
    foreach {direction ports} [list in $inputs out $outputs] {
      if {![llength $ports]} {
        continue
      }
      foreach {side check} {max setup min hold} {
        if {$check ni $checks} {
          continue
        }
        lassign [worst_port_slack [expr {$direction eq "in" ? "from" : "to"}] [get_ports $ports] $side] slack endpoint
        puts $file [join [list slack $corner $mode $group $direction $check $slack $endpoint] \t]
        puts "  $group $direction $check $slack ($endpoint)"
      }
    }
  }
}
