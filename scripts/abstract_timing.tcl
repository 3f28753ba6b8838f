set side $::env(ABSTRACT_SIDE)
set output $::env(ABSTRACT_OUT)
if {$side ni {block abstract}} {
  error "abstract_timing.tcl: ABSTRACT_SIDE is block or abstract, not $side"
}

# DESIGN
# The block is the routed database with its SPEF. The abstract is its Liberty cell,
# instantiated alone in a top module with the same ports.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {$side eq "block"} {
  read_db $::env(ABSTRACT_DB)
} else {
  read_liberty $::env(ABSTRACT_LIB)
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins */erica_pb/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> stem bit]} {
      dict lappend widths $stem $bit
    } elseif {![$pin is_bus]} {
      dict set widths $name {}
      dict set directions $name [get_property $pin direction]
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $widths {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file rootname $output].v
  set channel [open $wrapper w]
  puts $channel "module erica_pb_abstract (\n[join $declarations ",\n"]\n);\n  erica_pb u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $channel
  read_verilog $wrapper
  link_design erica_pb_abstract
}

# CONSTRAINTS AS THE ABSTRACT IS WRITTEN
# The mode's SDC gives the clocks, case analysis, exceptions and loads. Its port
# delays and drivers are skipped, because the abstract is characterized from the
# clock pin edge with no driver, and every port then gets a delay of zero. Clock
# uncertainty is set to zero so that the margins read as Liberty values.
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename ::$command ::kept_$command
  proc ::$command {args} {}
}
read_sdc $::env(ABSTRACT_SDC)
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename ::$command {}
  rename ::kept_$command ::$command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Ring ports, the ring reset and scan chain 7 belong to ring_clk
proc port_clock {name} {
  if {[string match ring_* $name] || $name in {scan_in[7] scan_out[7]}} {
    return ring_clk
  }
  return core_clk
}
set measured {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name in {core_clk ring_clk} || $direction ni {input output}} continue
  set clock [port_clock $name]
  lappend measured [list $port $name $direction $clock]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# The SPEF comes after the loads, which are timed wrongly when set after it
if {$side eq "block"} {
  read_spef $::env(ABSTRACT_SPEF)
}

# MEASURE
# Slack of the worst path through each port, setup and hold, in ps.
proc slack_ps {port property} {
  set value [get_property $port $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

proc measure {label} {
  upvar measured measured
  upvar lines lines
  foreach entry $measured {
    lassign $entry port name direction clock
    set period [get_property [get_clocks $clock] period]
    lappend lines [join [list $label $name $direction $clock $period \
      [slack_ps $port slack_max] [slack_ps $port slack_min]] \t]
  }
}

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-3} {
  error "abstract_timing.tcl: the session's time unit is not ps"
}
set lines [list [join {view port direction clock period_ps setup_slack_ps hold_slack_ps} \t]]
if {$side eq "block"} {
  report_checks -path_delay max -format end -group_path_count 1
  measure block_derated
}
unset_timing_derate
measure $side

# The table is written only once every figure is in
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
