# HAND-OFF VIEWS FROM THE FINAL DATABASE
# Run once per corner (VIEW_CORNER = slow or fast), since a timing model written
# with several corners loaded takes the slow clock to output for the fast view.
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

read_db $results/final.odb
if {$corner eq "slow"} {
  set libs $::env(SLOW_LIBS)
} else {
  set libs $::env(FAST_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/erica_pb_$corner.spef
if {![file exists $results/erica_pb_$corner.spef] || [file size $results/erica_pb_$corner.spef] == 0} {
  error "no parasitics were extracted from $results/final.odb"
}

# TIMING VIEW
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name erica_pb_$corner $results/erica_pb_$corner.lib

# LAYOUT VIEW, ONCE
# The netlist view is final.v, written by the fill stage without fill and tap cells.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/erica_pb.lef
}
