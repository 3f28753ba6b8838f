set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/4_cts.odb
set_thread_count $::env(NUM_CORES)

# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
# The SDC is read here, before any parasitics, as in runs 06 and 11; the ECO sessions read the
# parasitics first, as sign-off does (runs/08, runs/09).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set list_file [open $::env(DONT_USE_LIST)]
set dont_use [read $list_file]
close $list_file
if {![llength $dont_use]} { error "empty do-not-use list $::env(DONT_USE_LIST)" }
set_dont_use [get_lib_cells -quiet $dont_use]

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Capacity held back on each layer, chosen from the congestion map
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set upper_adjustment 0.15
set_global_routing_layer_adjustment M4-M7 $upper_adjustment

# GLOBAL ROUTE
file delete $reports/5_1_congestion.rpt
pin_access
global_route -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file $reports/5_1_congestion.rpt

# OVERFLOW
# The congestion report lists every overflowing gcell, and global_route writes it only when there is one
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set overflow 0
if {[file exists $reports/5_1_congestion.rpt]} {
    set congestion_file [open $reports/5_1_congestion.rpt]
    set overflow [regexp -all {violation type} [read $congestion_file]]
    close $congestion_file
}
set report [open $reports/5_1_global_route.rpt w]
puts $report "overflowing gcells: $overflow"

# M6 OVER THE BANK COLUMNS
# East-west wires cross the data bank columns on M6 alone. The global routes that cross a
# column's middle are counted against the M6 tracks there that no strap covers, less the
# capacity that the layer adjustment holds back.
set bank_master ""
set bank_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {$area > $bank_area} {
        set bank_master [$master getName]
        set bank_area $area
    }
}
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $columns [$box xMin]]} {
        lassign [dict get $columns [$box xMin]] left bottom right top
        set bounds [list $left [expr {min($bottom, [$box yMin])}] $right [expr {max($top, [$box yMax])}]]
    }
    dict set columns [$box xMin] $bounds
}

set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [$block findTrackGrid $m6]
set guides {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] eq $m6} { lappend guides [$guide getBox] }
    }
}
puts $report "M6 over the bank columns"
foreach key [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $key] left bottom right top
    set middle [expr {($left + $right) / 2}]
    set tracks 0
    foreach y [$m6_tracks getGridY] {
        if {$y >= $bottom && $y <= $top} { incr tracks }
    }
    set strap_width 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $m6 || [$wire xMin] > $middle || [$wire xMax] < $middle} continue
                if {[$wire yMax] < $bottom || [$wire yMin] > $top} continue
                incr strap_width [expr {[$wire yMax] - [$wire yMin] + [$m6 getSpacing]}]
            }
        }
    }
    set pitch [$m6 getPitchY]
    set usable [expr {int(($tracks - $strap_width / double($pitch)) * (1 - $upper_adjustment))}]
    set crossing 0
    foreach box $guides {
        if {[$box xMin] <= $middle && [$box xMax] >= $middle && [$box yCenter] >= $bottom && [$box yCenter] <= $top} { incr crossing }
    }
    puts $report [format "column at x %.1f to %.1f um: %d wires cross on %d usable tracks (%.0f%%), %d tracks, straps cover %.0f" \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $crossing $usable [expr {100.0 * $crossing / $usable}] \
        $tracks [expr {$strap_width / double($pitch)}]]
}
close $report
puts [exec cat $reports/5_1_global_route.rpt]
write_db $results/5_1_grt.odb
if {$overflow > 0} {
    error "global route leaves $overflow overflowing gcells, see $reports/5_1_congestion.rpt"
}

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree stage balanced its register groups on placement estimates. The routed clock wires
# move the groups apart again, so the earlier ones get delay buffers ahead of their entry until
# they come within 15 ps of the latest one, as there.
proc mean_arrival {pins side} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_${side}_rise]}] }
    return [expr {$total / [llength $pins]}]
}

proc entry_of {pin} {
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set inst [$driver instance]
        if {[string match clk_*_entry* [get_full_name $inst]]} { return [get_full_name $inst] }
        set pin ""
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} { set pin $input }
        }
        if {$pin eq ""} { return "" }
    }
}

# insert_buffer legalises each new buffer, which stops with a floating point exception
# until the detailed placer has seen the rows in this session
detailed_placement
estimate_parasitics -global_routing
set group_registers [dict create]
# A tree built in one piece has no group entries, and its registers form one group
set one_tree [expr {[llength [get_cells -quiet clk_*_entry*]] == 0}]
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict lappend group_registers [expr {$one_tree ? "tree" : [entry_of $pin]}] $pin
}
if {!$one_tree && ([dict exists $group_registers ""] || [dict size $group_registers] < 2)} {
    error "the registers do not hang on the tree stage's group entries"
}
set means [dict map {entry pins} $group_registers { mean_arrival $pins max }]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set report [open $reports/5_1_clock_balance.rpt w]
puts $report "group means on global routes (ps, late at the slow corner), before: $means"
for {set round 0} {$round < 8} {incr round} {
    set early [dict filter $means script {entry mean} { expr {$latest - $mean >= 15.0} }]
    if {![dict size $early]} break
    global_route -start_incremental
    dict for {entry mean} $early {
        set input [get_pins -of_objects [get_cells $entry] -filter "direction == input"]
        set box [[sta::sta_to_db_pin $input] getBBox]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $input -buffer_name clk_delay -net_name clk_delay_net \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set means [dict map {entry pins} $group_registers { mean_arrival $pins max }]
}
puts $report "after: $means"

# MACRO LEAD ON GLOBAL ROUTES
# The balance above makes the registers later and leaves the macro branch where it was, which
# widened the branch's lead at the fast corner from 92 to about 190 ps and opened hold misses of
# 178 ps on the bank read paths. The branch gets delay buffers ahead of its trunk until it leads
# the registers by 50 to 65 ps at the fast corner again, as the tree stage leaves it.
set registers [concat {*}[dict values $group_registers]]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"]
}
proc macro_lead {} {
    return [expr {[mean_arrival $::registers min] - [mean_arrival $::macro_clock_pins min]}]
}
set macro_trunk [get_cells clk_macro_trunk*]
if {[llength $macro_trunk] != 1} { error "no single macro trunk buffer" }
set lead [macro_lead]
puts $report [format "macro lead at the fast corner before: %.1f ps" $lead]
set step 13.0
for {set round 0} {$round < 8 && $lead > 65.0} {incr round} {
    set count [expr {max(1, round(($lead - 57.0) / $step))}]
    global_route -start_incremental
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        set input [get_pins -of_objects $macro_trunk -filter "direction == input"]
        set box [[sta::sta_to_db_pin $input] getBBox]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $input -buffer_name clk_delay -net_name clk_delay_net \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set before $lead
    set lead [macro_lead]
    set step [expr {max(3.0, ($before - $lead) / $count)}]
}
puts $report [format "macro lead at the fast corner after: %.1f ps" $lead]
close $report
if {$lead < 45.0 || $lead > 80.0} {
    puts "WARNING: the macro branch leads the registers by [format %.1f $lead] ps at the fast corner after global routing"
}

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance first, then setup and hold on global-route parasitics, in rounds. The
# resizer reroutes each net that it changes on global routes as it goes; each round then
# legalises the new and resized cells, routes their nets again and reads the figures on global
# routes. Rounds end once setup is within the margin below or stops improving, and the gate
# after them judges the result. The time of each round is in 5_1_repair.rpt.
proc corner_figures {} {
    set line {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps\n" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    return $line
}
estimate_parasitics -global_routing
repair_design
set report [open $reports/5_1_repair.rpt w]
puts $report "on global routes, before the timing repair:\n[corner_figures]"
set previous_wns [sta::worst_slack -max]
for {set round 1} {$round <= 3} {incr round} {
    set start [clock seconds]
    repair_timing -setup -setup_margin 15 -repair_tns 100
    repair_timing -hold -hold_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
    estimate_parasitics -global_routing
    set wns [sta::worst_slack -max]
    puts $report "on global routes, after round $round ([expr {([clock seconds] - $start) / 60}] min):\n[corner_figures]"
    flush $report
    if {$wns >= -10.0 || $wns - $previous_wns < 5.0} break
    set previous_wns $wns
}
close $report
check_placement

set report [open $reports/5_1_timing.rpt w]
puts -nonewline $report [corner_figures]
close $report
puts [exec cat $reports/5_1_timing.rpt]
write_db $results/5_1_grt.odb

# Detailed routing starts only when the global routes leave timing nearly met, unless the
# run is asked to route a database that misses timing so that its figures can be measured
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
if {($setup_wns < -25.0 || $hold_wns < -10.0) && $::env(ROUTE_MISSED_TIMING) != 1} {
    error "timing is not near closure at global route (setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps)"
}

# DETAILED ROUTE
# In run 05 the violations stopped falling at the 8th iteration and the last 56 iterations,
# about 40 minutes, removed none. The router stops after 20.
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 -droute_end_iter 20
set violations [drt::detailed_route_num_drvs]

# ASAP7 has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/5_2_antennas.rpt

if {$violations > 0} {
    write_db $results/5_2_route_failed.odb
    if {$::env(ROUTE_MISSED_TIMING) != 1} {
        error "detailed routing leaves $violations violations, see $reports/5_2_route_drc.rpt"
    }
    puts "WARNING: detailed routing leaves $violations violations, kept so that the run can be measured"
}
write_db $results/5_2_route.odb
