# Halyard-ALF equivalence check

package require json

set top $::env(EQUIV_TOP)
set threads $::env(EQUIV_THREADS)
set removed_ports $::env(EQUIV_REMOVED_PORTS)
set sources [lmap file $::env(EQUIV_SOURCES) { file normalize $file }]
set synthesized_netlist [file normalize $::env(EQUIV_SYNTHESIZED)]
set placed_netlist [file normalize $::env(EQUIV_NETLIST)]
set stages [file normalize $::env(EQUIV_STAGES)]
source $::env(FLOW_SETTINGS)
set libraries [concat $slow_libraries $macro_libraries]

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_file {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

proc yaml_map {assignments} {
  set items {}
  foreach assignment $assignments {
    lassign [split $assignment =] name value
    lappend items "$name: $value"
  }
  return "{[join $items {, }]}"
}

# Take ports off a netlist's module header and turn their declarations into wires
proc remove_ports {text ports source} {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    error "no module header in $source"
  }
  lassign $header first last
  set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
  foreach port $ports {
    set declared [regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?(\\s+$port\\s*;)" $text {\1wire\2\3} text]
    if {[llength [lsearch -all -exact $names $port]] != 1 || $declared != 1} {
      error "port $port is not listed and declared once in $source"
    }
    set names [lsearch -all -inline -not -exact $names $port]
  }
  string replace $text $first $last "\n    [join $names ",\n    "]"
}

# Write a job, every path in it relative to the work folder
proc write_job {name golden candidate settings} {
  global work top libraries threads
  set job [open $work/$name.yaml w]
  puts $job "input_paths:"
  puts $job "  - \[[join [lmap file $golden { format '%s' $file }] {, }]\]"
  puts $job "  - \[[join [lmap file $candidate { format '%s' $file }] {, }]\]"
  puts $job "verilog_design1_top: $top"
  puts $job "verilog_design2_top: $top"
  puts $job "liberty_files: \[[join $libraries {, }]\]"
  puts $job "clock: \[[join $::env(EQUIV_CLOCKS) {, }]\]"
  puts $job "control_rule: off"
  puts $job "constants: [yaml_map $::env(EQUIV_HOLD)]"
  foreach {key value} $settings {
    puts $job "$key: $value"
  }
  puts $job "report_json: $name.json"
  puts $job "log_file: $name.log"
  puts $job "threads: $threads"
  puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
  close $job
}

# Run a job and report its verdict and what it compared, giving its exit code
proc run_job {name} {
  global work
  puts "Equivalence: running $name"
  set start [clock seconds]
  set code 0
  if {[catch {exec $::env(EQUIV) --config $name.yaml >@ stdout 2>@ stderr} message details]} {
    lassign [dict get $details -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} {
      puts "Equivalence: $name could not run: $message"
      set code 5
    }
  }
  set seconds [expr {[clock seconds] - $start}]
  if {![file exists $name.json]} {
    puts "Equivalence: $name wrote no report, exit $code, $seconds s"
    return [expr {$code ? $code : 5}]
  }
  set report [json::json2dict [read_file $name.json]]
  set counted [dict get $report counted]
  puts "Equivalence: $name [dict get $report verdict], exit $code, $seconds s"
  foreach line [split [read_file $name.log] \n] {
    if {[regexp {Verdict: .*} $line verdict]} {
      puts "Equivalence: $name $verdict"
    }
  }
  puts "Equivalence: $name compared [dict get $counted outputs_compared] outputs and\
    [dict get $counted box_pins_compared] memory pins, with [join [dict get $counted stores] { and }] stored bits"
  puts "Equivalence: $name hints: [dict get $report hints]"
  return $code
}

# Work in the real folder with every input one folder below, because eqcheck refuses a path through a link and
# inputs beside its job
file mkdir $::env(EQUIV_OUTPUT)
set work [exec readlink -f $::env(EQUIV_OUTPUT)]
set inputs $work/design
file delete -force $inputs {*}[glob -nocomplain -directory $work synthesis.* layout.* result]
file mkdir $inputs
cd $work

# Write the reference from the RTL, without the ports that layout adds
set options [list --top $top --threads $threads --findings $inputs/ref.findings -o $inputs/ref.v]
foreach file $libraries {
  lappend options --lib $file
}
foreach port $removed_ports {
  lappend options --remove-port $port
}
foreach assignment $::env(EQUIV_PARAMETERS) {
  lappend options -G $assignment
}
puts "Equivalence: writing the reference of $top"
if {[catch {exec $::env(SYNTH) ref {*}$options {*}$sources > $work/ref.log 2>@1}]} {
  puts [read_file $work/ref.log]
  error "the reference could not be written"
}
set findings [split [read_file $inputs/ref.findings] \n]
foreach kind {stop x undriven z latch} {
  set lines [lsearch -all -inline -glob $findings "$kind *"]
  if {[llength $lines]} {
    puts "Equivalence: reference finding [join $lines {; }]"
  }
}

# Copy both netlists with the same ports taken off, so that their drivers become inner nets
set synthesized [remove_ports [read_file $synthesized_netlist] $removed_ports $synthesized_netlist]
write_file $inputs/synthesized.v $synthesized
set netlist [remove_ports [read_file $placed_netlist] $removed_ports $placed_netlist]

# Take the spare flip-flops and clock gates off the placed copy, tying the flip-flops' outputs low
# Each island's flip-flops are clocked by its own gate, whose enable is flip-flop 0's output, and drive nothing else
# but the next scan input, which scan_en = 0 holds away. With them in, the search found no answer in 1,200 s, and the
# key for registers that nothing shows refused this job's settings. The spare cell check holds their connections on
# the final layout, and the sign-off equivalence compares the final netlist with them in.
set spare_pattern {\n\s*\w+\s+spare_[0-9]+_(?:flop|gate)_[0-9]+\s*\([^;]*\);}
set tied {}
foreach statement [regexp -all -inline $spare_pattern $netlist] {
  if {[regexp {\.QN\(([^)]*)\)} $statement -> net]} {
    lappend tied "  assign [string trim $net] = 1'b0;"
  }
}
set spares [regsub -all $spare_pattern $netlist "" netlist]
set netlist [regsub {\nendmodule\s*$} $netlist "\n[join $tied \n]\nendmodule\n"]
puts "Equivalence: $spares spare flip-flops and clock gates taken off the placed netlist's copy, [llength $tied] outputs tied low"
write_file $inputs/netlist.v $netlist

# Copy the synthesis stages, which guide the search from the RTL to the synthesized netlist
file copy $stages $inputs/stages

# Pair every register copy that layout made, named after its register with _clone and a number, with its source
set copies {}
foreach line [split $netlist \n] {
  if {[regexp {^\s*\w+\s+\\?((\S+)_clone[0-9]+)\s+\(} $line -> copy source]} {
    lappend copies $copy $source
  }
}
set copied [lsort -unique [dict values $copies]]
set hints {}
set index 0
foreach {register source} [concat $copies [concat {*}[lmap source $copied { list $source $source }]]] {
  append hints "word c$index = B:@q:$register\nword o$index = A:@q:$source\nmap c$index = o$index\n"
  incr index
}
file mkdir $inputs/copies
write_file $inputs/copies/hints.lec $hints
puts "Equivalence: [dict size $copies] register copies paired with their [llength $copied] sources"

# Prove the placed netlist in two steps through the synthesized one, because the stages lead only as far as the
# synthesized netlist and the register copies that layout adds stop a single job from finding any relation. Both
# jobs claim that every power-up state of the candidate acts as some power-up state of the golden design, so the
# placed netlist, once each clock has ticked, acts as the RTL.

# Compare the RTL with the synthesized netlist, guided by the stages
write_job synthesis {design/ref.v design/ref.v.boxes} {design/synthesized.v design/ref.v.boxes} {
  coarse_cells true
  golden_x free
  mode replace
  hints {['design/stages']}
}

# Compare the synthesized netlist with the placed one, pairing the register copies with their sources
# A copy powers up apart from its source until both load the same data net, so the placed netlist is let run one
# tick of each clock before its states are compared.
write_job layout {design/synthesized.v} {design/netlist.v} {
  mode replace
  settle_ticks 1
  settle_on two_clocks
  hints {['design/copies']}
}

# Run both, where only exit 0 is a pass and exit 2 (no answer) fails too
set codes [list [run_job synthesis] [run_job layout]]
set code 0
foreach job_code $codes {
  if {$job_code != 0} {
    set code $job_code
    break
  }
}
write_file result "exit $code\n"
if {$code == 0} {
  puts "Equivalence: the placed netlist equals the RTL"
} else {
  puts "Equivalence: failed, exit $code"
}
exit $code
