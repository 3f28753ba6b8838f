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

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_3_eco.spef
read_spef -corner slow $results/5_3_eco.spef
read_spef -corner fast $results/5_3_eco.spef

proc report_corners {title} {
    set report [open $::reports/5_3_eco_timing.rpt a]
    puts $report $title
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $report [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    close $report
}
file delete $reports/5_3_eco_timing.rpt
report_corners "before the ECO"

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}

# THRESHOLD SWAPS
# Only threshold flavours are swapped. They share the footprint and the pin shapes, so every
# wire stays as routed. Sizing, buffers and hold cells would need new routes, and the
# detailed router then rerouted every net of the block (run 06).
# The swaps mark their nets dirty in the global router, which must be open for them or the
# session stops (signal 11 in addDirtyNet). Closing it would reroute those nets and drop their
# wires, so it is left open.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set wired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap
foreach net [$block getNets] {
    if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} { error "the ECO lost the wire of [$net getName]" }
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "the ECO added $name" }
    lassign [dict get $before $name] master width x y
    if {[[$inst getMaster] getWidth] != $width || [list {*}[$inst getLocation]] ne [list $x $y]} {
        error "the ECO changed the footprint or place of $name"
    }
    if {[[$inst getMaster] getName] ne $master} { incr swapped }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "the ECO removed cells" }
puts "ECO: $swapped cells swapped to another threshold flavour"
report_corners "after $swapped threshold swaps"
set report [open $reports/5_3_eco_timing.rpt a]
puts $report "threshold swaps: $swapped"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_eco_timing.rpt
puts [exec cat $reports/5_3_eco_timing.rpt]

write_db $results/5_3_eco.odb
