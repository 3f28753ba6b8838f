set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/5_2_route.odb
set_thread_count $::env(NUM_CORES)

# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set list_file [open $::env(DONT_USE_LIST)]
set dont_use [read $list_file]
close $list_file
if {![llength $dont_use]} { error "empty do-not-use list $::env(DONT_USE_LIST)" }
set_dont_use [get_lib_cells -quiet $dont_use]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# insert_buffer legalises each new buffer, which stops with a floating point exception
# until the detailed placer has seen the rows in this session. The routed placement is
# legal, so nothing moves.
detailed_placement

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_3_eco_before.spef
read_spef -corner slow $results/5_3_eco_before.spef
read_spef -corner fast $results/5_3_eco_before.spef
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
# Instances by master and place, and nets by pin count, so that the edits can be found afterwards
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
# Slew and capacitance first, on extracted parasitics, since the repair before routing rested
# on estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_buffer_removal

# Endpoints that the hold repair leaves get a delay cell of their own
set delay_cell HB1xp67_ASAP7_75t_R
set hold_pins {}
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    lappend hold_pins $pin
}
foreach pin [lsort -unique [lmap pin $hold_pins { get_full_name $pin }]] {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master stay LOCKED, so only the new and resized ones move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# WIRES OF TOUCHED NETS
# A net loses its wire when one of its cells is new, resized or moved, or its pins changed
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/5_3_eco_antennas.rpt
if {$violations > 0} {
    write_db $results/5_3_eco_failed.odb
    error "detailed routing after the ECO leaves $violations violations, see $reports/5_3_eco_drc.rpt"
}
write_db $results/5_3_eco.odb

# EXTRACTION AFTER THE ECO
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_3_eco_after.spef
read_spef -corner slow $results/5_3_eco_after.spef
read_spef -corner fast $results/5_3_eco_after.spef
set report [open $reports/5_3_eco_timing.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_eco_timing.rpt
close $report
puts [exec cat $reports/5_3_eco_timing.rpt]
