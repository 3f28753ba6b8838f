# HAND-OFF VIEWS FROM THE FINAL DATABASE
# Run once per corner (VIEW_CORNER = slow or fast) for the timing, parasitic and
# layout views, since a timing model written with several corners loaded takes the
# slow clock to output for the fast view. Run once per mode (VIEW_MODE = func or
# shift), after the slow corner, for that mode's standalone constraints.
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# The first line of every view names what wrote it
proc write_with_header {path header body_path} {
  set input [open $body_path r]
  set body [read $input]
  close $input
  set output [open $path w]
  puts $output $header
  puts -nonewline $output $body
  close $output
  file delete $body_path
}

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views.tcl: $path was not written"
  }
}

read_db $results/final.odb

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  if {$corner eq "slow"} {
    set libs $::env(SLOW_LIBS)
    set corner_name SS
  } elseif {$corner eq "fast"} {
    set libs $::env(FAST_LIBS)
    set corner_name FF
  } else {
    error "views.tcl: unknown corner $corner"
  }
  foreach lib $libs {
    read_liberty $lib
  }

  # PARASITICS
  # ASAP7 has one RC set, so both corners' files hold the same extraction.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/erica_pb_$corner.spef
  require_file $views/erica_pb_$corner.spef

  # TIMING VIEW
  # Functional mode only, and without driving cells, which the chip supplies. The
  # output load is taken off too, because the model adds the chip's load to a clock
  # to output that would otherwise hold the SDC's 5 fF already. The SPEF is read after
  # that load, since a load set later is timed wrongly until the SPEF is read again, and
  # without it the extraction stays in the database and the model has no wire delay. It is
  # read before the SDC as well, as in sign-off's session, since the SDC's at_mean_arrival
  # picks the reference register for the port budgets from the arrivals when it is read
  # (runs/08).
  set ::env(SIGNOFF_MODE) func
  set ::env(TIMING_VIEW) 1
  set ::clock_tree_built 1
  read_spef $views/erica_pb_$corner.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_load 0 [all_outputs]
  read_spef $views/erica_pb_$corner.spef
  write_timing_model -library_name erica_pb_$corner $views/erica_pb_$corner.lib.body
  write_with_header $views/erica_pb_$corner.lib \
    "/* Written by make views (flow/views.tcl) from final.odb, $corner_name corner, func mode */" \
    $views/erica_pb_$corner.lib.body
  require_file $views/erica_pb_$corner.lib

  # LAYOUT VIEW, ONCE
  # The netlist view is final.v, written by the fill stage without fill and tap cells.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/erica_pb.lef.body
    write_with_header $views/erica_pb.lef \
      "# Written by make views (flow/views.tcl) from final.odb" $views/erica_pb.lef.body
    require_file $views/erica_pb.lef
  }
} elseif {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  if {$mode ni {func shift}} {
    error "views.tcl: unknown mode $mode"
  }

  # BOTH CORNERS
  # The port delays count from the register nearest the mean clock arrival at both
  # corners together, so the slow and fast parasitics are both read.
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_spef -corner slow $views/erica_pb_slow.spef
  read_spef -corner fast $views/erica_pb_slow.spef

  # STANDALONE CONSTRAINTS
  # The committed SDC computes the reference registers with the sign-off's Tcl. The
  # written file keeps only the resulting plain commands, which make then checks with
  # scripts/check_standalone_sdc.tcl.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/erica_pb_$mode.sdc.body
  write_with_header $views/erica_pb_$mode.sdc \
    "# Written by make views (flow/views.tcl) from flow/erica_pb.sdc, $mode mode\n# The reason for each exception is in doc/timing_exceptions.rst" \
    $views/erica_pb_$mode.sdc.body
  require_file $views/erica_pb_$mode.sdc
} else {
  error "views.tcl: set VIEW_CORNER (slow or fast) or VIEW_MODE (func or shift)"
}
