# ECO ON THE ROUTED DATABASE, PART 1: THE EDITS
# Timing is read on parasitics extracted from the routed database. The edits (a clock buffer for a
# late port register, slew and capacitance repair, setup and hold repair) are made with the global
# router open, as the resizer needs it, so that the nets they touch get new route guides. Part 2
# (flow/eco_route.tcl) then routes the block again on the guides, and parts 3 and 4
# (flow/eco.tcl, flow/eco_apply.tcl) swap threshold flavours on the new routes.
set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/5_2_route.odb
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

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
write_spef $results/5_3_eco_edit_before.spef
read_spef -corner slow $results/5_3_eco_edit_before.spef
read_spef -corner fast $results/5_3_eco_edit_before.spef

set report_file $reports/5_3_eco_edit.rpt
file delete $report_file
proc note {text} {
    set report [open $::report_file a]
    puts $report $text
    close $report
    puts $text
}
proc report_corners {title} {
    note $title
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        note [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
report_corners "extracted, before the ECO"

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# PORT REGISTER CLOCK ARRIVAL
# The port budgets count from the mean clock arrival of the registers on port paths, and each of
# them must lie within 5% of the period of that mean (the clocks check of signoff help timing).
# A register that the tree reaches late through a string of repeaters is given a buffer of its own,
# fed from the upstream clock net whose arrival, plus one buffer delay and the Elmore delay of the
# new wire (flow/wire_rc.tcl's clock values), comes nearest the mean.
proc um {dbu} { return [expr {$dbu / double([$::block getDbUnitsPerMicron])}] }
proc location_of {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc clock_pin_of {inst} {
    return [get_pins -of_objects $inst -filter "direction == input && is_clock"]
}
# Registers on port paths: those that a data port reaches, or that reach an output, through
# combinational cells only. The clocks, the resets and scan_en are no data ports.
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { dict set registers [get_full_name $cell] 1 }
}
proc port_net {port} { return [get_nets [[[$::block findBTerm [get_full_name $port]] getNet] getName]] }
proc has_clock_pin {inst} { return [llength [get_pins -of_objects $inst -filter "direction == input && is_clock"]] }
set port_registers [dict create]
set seen [dict create]
set front {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en core_rst_n ring_rst_n}} continue
    lappend front [port_net $port]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set inst [$load instance]
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict exists $registers $name]} {
                dict set port_registers $name $inst
            } elseif {![has_clock_pin $inst]} {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] { lappend next [get_nets -of_objects $output] }
            }
        }
    }
    set front $next
}
set seen [dict create]
set front [lmap port [all_outputs] { port_net $port }]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [$driver instance]
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict exists $registers $name]} {
                dict set port_registers $name $inst
            } elseif {![has_clock_pin $inst]} {
                foreach input [get_pins -of_objects $inst -filter "direction == input"] { lappend next [get_nets -of_objects $input] }
            }
        }
    }
    set front $next
}
set port_clock_pins [dict create]
dict for {name inst} $port_registers {
    set pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
    if {[llength $pin] != 1} continue
    dict lappend port_clock_pins [get_full_name [lindex [get_property $pin clocks] 0]] $pin
}
if {[dict size $port_registers] < 100} { error "only [dict size $port_registers] port registers found" }
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
set period [get_property [get_clocks core_clk] period]
set port_limit [expr {0.05 * $period}]
set means [dict map {clock pins} $port_clock_pins { mean_arrival $pins }]
set buffer_delay 30.0
# Half of 28.3 ohm/um times 0.210 fF/um, in ps per um squared
set wire_ps_per_um2 0.00297
set port_cell BUFx12f_ASAP7_75t_L
dict for {clock pins} $port_clock_pins {
    note [format "port registers of %s: %d, mean clock arrival %.1f ps at SS, limit %.1f ps" $clock [llength $pins] [dict get $means $clock] $port_limit]
}
# Only a register that its clock net serves alone is given a new buffer, so that no branch of the
# tree that serves other registers changes. The choices are all made before the first edit.
set moves {}
dict for {clock pins} $port_clock_pins {
    set mean [dict get $means $clock]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival - $mean < $port_limit} continue
        set clock_net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $clock_net -filter "direction == input"]] != 1} {
            note [format "  %s: %.1f ps after the mean, on a clock net with other loads, left as it is" [get_full_name $pin] [expr {$arrival - $mean}]]
            continue
        }
        # The clock nets above the register, up to the first cell that is not a buffer
        set best ""
        set best_error 1e9
        set net $clock_net
        while {1} {
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {$driver eq ""} break
            set cell [$driver instance]
            if {![get_property [get_property $cell liberty_cell] is_buffer]} break
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set net [get_nets -of_objects $input]
            set source [get_pins -of_objects $net -filter "direction == output"]
            if {$source eq ""} break
            lassign [location_of $source] sx sy
            lassign [location_of $pin] px py
            set length [expr {abs($sx - $px) + abs($sy - $py)}]
            set estimate [expr {[get_property $input arrival_max_rise] + $buffer_delay + $wire_ps_per_um2 * $length * $length}]
            if {abs($estimate - $mean) < $best_error} {
                set best $net
                set best_error [expr {abs($estimate - $mean)}]
                set best_estimate [expr {$estimate - $mean}]
            }
        }
        if {$best eq ""} {
            note [format "  %s: %.1f ps after the mean, with no buffer above it, left as it is" [get_full_name $pin] [expr {$arrival - $mean}]]
            continue
        }
        lappend moves [list $pin $best [expr {$arrival - $mean}] $best_estimate]
    }
}
set rehung 0
foreach move $moves {
    lassign $move pin best late estimate
    set old_net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $port_cell -load_pins $pin -location [location_of $pin] -buffer_name clk_port -net_name clk_port_net
    set buffer [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]
    set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
    disconnect_pin $old_net $buffer_input
    connect_pin $best $buffer_input
    note [format "  %s: %.1f ps after the mean, now fed from %s by %s (estimate %.1f ps from the mean)" [get_full_name $pin] $late \
        [get_full_name $best] [get_full_name $buffer] $estimate]
    incr rehung
    # Repeaters left without a load are removed
    set net $old_net
    while {1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $loads] || $driver eq ""} break
        set cell [$driver instance]
        if {![get_property [get_property $cell liberty_cell] is_buffer]} break
        set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        note "  removed [get_full_name $cell], which drove nothing"
        set dbinst [sta::sta_to_db_inst $cell]
        foreach iterm [$dbinst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $dbinst
        odb::dbNet_destroy [sta::sta_to_db_net $net]
        set net $input_net
    }
}
note "port registers given their own clock buffer: $rehung"

# SLEW, CAPACITANCE, SETUP AND HOLD
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8
report_corners "after the edits (touched nets without extraction)"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that the edits left as it was is locked, so that legalisation moves only the others
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
global_route -end_incremental

set removed 0
dict for {name value} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
note "cells new, resized or moved: [llength $changed], removed: $removed"
report_check_types -max_slew -max_capacitance -violators >> $report_file
write_db $results/5_3_eco_edit.odb
