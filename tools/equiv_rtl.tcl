# Halyard-ALF equivalence of two RTL sources

package require json

set top $::env(EQUIV_TOP)
set threads $::env(EQUIV_THREADS)
set golden_sources [lmap file $::env(EQUIV_GOLDEN_SOURCES) { file normalize $file }]
set candidate_sources [lmap file $::env(EQUIV_SOURCES) { file normalize $file }]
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

# Write one side's reference
proc write_reference {side sources} {
  global work top threads libraries
  file mkdir $work/$side
  set options [list --top $top --threads $threads --findings $work/$side/ref.findings -o $work/$side/ref.v]
  foreach file $libraries {
    lappend options --lib $file
  }
  foreach assignment $::env(EQUIV_PARAMETERS) {
    lappend options -G $assignment
  }
  puts "Equivalence: writing the reference of the $side RTL ([llength $sources] files)"
  if {[catch {exec $::env(SYNTH) ref {*}$options {*}$sources > $work/$side.ref.log 2>@1}]} {
    puts [read_file $work/$side.ref.log]
    error "the $side reference could not be written"
  }
  set findings [split [read_file $work/$side/ref.findings] \n]
  foreach kind {stop x undriven z latch} {
    set lines [lsearch -all -inline -glob $findings "$kind *"]
    if {[llength $lines]} {
      puts "Equivalence: $side reference finding [join $lines {; }]"
    }
  }
}

# Start a copy of one side's reference in Yosys's one-bit cells, giving the channel to close
# eqcheck reads word cells ($add, $mux ..) only in the golden design, so a candidate is given as the one-bit copy,
# and a strict job proves that copy equal to its own reference register by register. setundef -zero stands for the
# reference's x, which that job then shows reaches no port or memory pin.
proc start_copy {side} {
  global work top libraries
  set commands [lmap file $libraries { string cat "read_liberty -lib " $file }]
  lappend commands "read_verilog -sv -icells $side/ref.v" "hierarchy -top $top" techmap "setundef -zero" \
    "setattr -set keep 1 t:\$_DFF* t:\$_SDFF* t:\$_ALDFF* t:\$_DLATCH*" opt_clean \
    "tee -o $side/gates.stat stat" "write_verilog -noattr -noexpr $side/gates.v"
  puts "Equivalence: writing the one-bit copy of the $side reference"
  return [open |[list yosys -q -l $work/$side.gates.log -p [join $commands {; }] > /dev/null 2> /dev/null] w]
}

proc finish_copy {side channel} {
  global work
  if {[catch {close $channel}]} {
    puts [exec tail -20 $work/$side.gates.log]
    error "the $side reference could not be written in one-bit cells"
  }
  regexp {([0-9]+) +cells} [read_file $work/$side/gates.stat] -> cells
  puts "Equivalence: $side copy holds $cells cells"
}

# Write a job, every path in it relative to the work folder
# The held inputs are needed only to find a difference. With scan_en and scan_mode free the jobs still passed, but a
# changed ready term ended with no answer after 678 s instead of a difference.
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
  puts $job "coarse_cells: true"
  puts $job "fine_cells: both"
  puts $job "golden_x: free"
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
  if {[catch {exec $::env(EQUIV) --config $name.yaml > $work/$name.out 2>@1} message details]} {
    lassign [dict get $details -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} {
      puts "Equivalence: $name could not run: $message"
      set code 5
    }
  }
  set seconds [expr {[clock seconds] - $start}]
  # Count a job without a report as one that could not run, so that a crash never reads as a difference
  if {![file exists $name.json]} {
    puts [exec tail -5 $work/$name.out]
    puts "Equivalence: $name wrote no report, exit $code, $seconds s"
    return 5
  }
  set report [json::json2dict [read_file $name.json]]
  set counted [dict get $report counted]
  puts "Equivalence: $name [dict get $report verdict], exit $code, $seconds s"
  foreach line [split [read_file $name.log] \n] {
    if {[regexp {Verdict: .*} $line verdict]} {
      puts "Equivalence: $name $verdict"
    }
    if {[regexp {diagnosis: .*} $line diagnosis]} {
      puts "Equivalence: $name $diagnosis"
    }
  }
  puts "Equivalence: $name compared [dict get $counted outputs_compared] outputs and\
    [dict get $counted box_pins_compared] memory pins, with [join [dict get $counted stores] { and }] stored bits"
  return $code
}

# Work in the real folder with every input one folder below, because eqcheck refuses a path through a link and
# inputs beside its job
file mkdir $::env(EQUIV_OUTPUT)
set work [exec readlink -f $::env(EQUIV_OUTPUT)]
file delete -force {*}[glob -nocomplain -directory $work *]
cd $work

# Write both references, and their one-bit copies side by side
write_reference golden $golden_sources
write_reference candidate $candidate_sources
set copies [dict create]
foreach side {golden candidate} {
  dict set copies $side [start_copy $side]
}
dict for {side channel} $copies {
  finish_copy $side $channel
}

# Prove each one-bit copy equal to its reference, register by register
write_job golden_copy {golden/ref.v golden/ref.v.boxes} {golden/gates.v golden/ref.v.boxes} {
  mode strict
}
write_job candidate_copy {candidate/ref.v candidate/ref.v.boxes} {candidate/gates.v candidate/ref.v.boxes} {
  mode strict
}

# Compare both ways with free registers, because the golden holds registers that the candidate dropped
# Each power-up state of the candidate must act as some power-up state of the golden.
write_job forward {golden/ref.v golden/ref.v.boxes} {candidate/gates.v candidate/ref.v.boxes} {
  mode replace
}

# Each power-up state of the golden must act, after one tick of each clock, as some power-up state of the
# candidate. The tick lets a dropped register that powers up at 1 load its constant 0, so that the sticky error
# bit that it set can be matched by one that powers up set.
write_job backward {candidate/ref.v candidate/ref.v.boxes} {golden/gates.v golden/ref.v.boxes} {
  mode replace
  settle_ticks 1
  settle_on two_clocks
}

# Run the jobs in turn up to the first that fails, where only exit 0 is a pass and exit 2 (no answer) fails too
set code 0
foreach job {golden_copy candidate_copy forward backward} {
  set code [run_job $job]
  if {$code != 0} {
    break
  }
}
write_file result "exit $code\n"
if {$code == 0} {
  puts "Equivalence: the candidate RTL equals the golden RTL"
} else {
  puts "Equivalence: failed, exit $code"
}
exit $code
