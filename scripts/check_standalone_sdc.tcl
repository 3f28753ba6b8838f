if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/check_standalone_sdc.tcl FILE.sdc"
  exit 2
}
set path [lindex $argv 0]
if {[catch {open $path r} channel]} {
  puts stderr "check_standalone_sdc: cannot read $path"
  exit 2
}
set text [read $channel]
close $channel

set commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_case_analysis set_disable_timing set_timing_derate set_load
  set_driving_cell set_input_transition set_max_transition set_max_capacitance
  set_max_fanout group_path
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list
  all_inputs all_outputs all_clocks all_registers}

# NO TRACE OF THE SIGN-OFF TCL OR THE ENVIRONMENT
set faults {}
foreach pattern {/opt/signoff env( SIGNOFF_MODE TIMING_VIEW at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $pattern $text] >= 0} {
    lappend faults "refers to $pattern"
  }
}
if {![regexp -line {^create_clock } $text]} {
  lappend faults "creates no clock"
}

# COMMANDS, WITH CONTINUED LINES JOINED
set number 0
set start 0
set command ""
foreach line [split $text \n] {
  incr number
  if {$command eq ""} {
    set start $number
  }
  append command $line
  if {[string index $line end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  set statement [string trim $command]
  set command ""
  if {$statement eq "" || [string index $statement 0] eq "#"} continue
  if {![regexp {^(\S+)} $statement -> name] || $name ni $commands} {
    lappend faults "line $start: $name is not a plain SDC command"
  }
  if {[string first "\$" [regsub -all {\{[^{}]*\}} $statement {}]] >= 0} {
    lappend faults "line $start: a variable is substituted"
  }
  foreach {match query} [regexp -all -inline {\[\s*(\S+)} [regsub -all {\{[^{}]*\}} $statement {}]] {
    if {$query ni $queries} {
      lappend faults "line $start: \[$query\] is not an SDC query"
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
if {[llength $faults] > 20} {
  puts "FAIL and [expr {[llength $faults] - 20}] more"
}
puts "check_standalone_sdc: [expr {[llength $faults] ? {FAIL} : {PASS}}] [file tail $path]"
exit [expr {[llength $faults] ? 1 : 0}]
