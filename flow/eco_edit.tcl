# ECO ON THE ROUTED DATABASE, PART 1: THE EDITS
# Timing is read on parasitics extracted from the routed database. The edits (a clock buffer for a
# late port register, slew and capacitance repair, setup and hold repair) are made with the global
# router open, as the resizer needs it, so that the nets they touch get new route guides. The
# resizer times the nets that it makes with no wire (EST-0027), and sign-off found 20 pins over the
# slew limit on them (runs/07). Once the edits are placed, every net is estimated from placement
# (flow/wire_rc.tcl) and slew and capacitance are repaired a second time (runs/08). Part 2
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
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]

set list_file [open $::env(DONT_USE_LIST)]
set dont_use [read $list_file]
close $list_file
if {![llength $dont_use]} { error "empty do-not-use list $::env(DONT_USE_LIST)" }
set_dont_use [get_lib_cells -quiet $dont_use]

# EXTRACTED PARASITICS, THEN THE SDC
# The SPEF is read before the SDC, as in sign-off's session: the SDC's at_mean_arrival picks the
# reference register for the port budgets from the arrivals at the time it is read, and before the
# SPEF those are timed without wires (runs/08: a register 12 ps off the extracted mean was taken).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_3_eco_edit_before.spef
read_spef -corner slow $results/5_3_eco_edit_before.spef
read_spef -corner fast $results/5_3_eco_edit_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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
# Sign-off measures each register's clock arrival midway between its early and late latency, and
# the mean over all the clock's registers, at each corner (signoff help timing, clocks). This
# session takes the same measure, from the SDC's helper (::clock_arrival::measure). A register that
# lies later than the limit less ECO_PORT_MARGIN (16 ps) at either corner is moved: run 07b's ECO
# left its port registers 7 to 14 ps later than this measure found before the edits (runs/08).
set period [get_property [get_clocks core_clk] period]
set port_limit [expr {0.05 * $period}]
set port_margin [expr {[info exists ::env(ECO_PORT_MARGIN)] ? $::env(ECO_PORT_MARGIN) : 16.0}]
set offsets [dict create]
dict for {clock pins} $port_clock_pins {
    lassign [::clock_arrival::measure $clock] name all means
    if {![dict size $means]} { error "no clock arrival measured for $clock" }
    set by_name [dict create]
    dict for {pin corners} $all { dict set by_name [get_full_name $pin] $corners }
    set worst_late -1e9
    set worst_early 1e9
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $by_name $name]} { error "no clock arrival measured at $name" }
        set late -1e9
        set early 1e9
        set slow_offset ""
        dict for {corner time} [dict get $by_name $name] {
            set offset [expr {1e12 * ($time - [dict get $means $corner])}]
            if {$corner eq "slow"} { set slow_offset $offset }
            set late [expr {max($late, $offset)}]
            set early [expr {min($early, $offset)}]
        }
        if {$slow_offset eq ""} { error "no slow-corner clock arrival at $name" }
        dict set offsets $name [list $late $early $slow_offset]
        set worst_late [expr {max($worst_late, $late)}]
        set worst_early [expr {min($worst_early, $early)}]
    }
    set mean_text [join [lmap {corner time} $means { format "%s %.1f ps" $corner [expr {1e12 * $time}] }] ", "]
    note [format "port registers of %s: %d; mean clock arrival of its registers %s; port registers from %.1f to %+.1f ps of it; limit %.1f ps, moved from %.1f ps" \
        $clock [llength $pins] $mean_text $worst_early $worst_late $port_limit [expr {$port_limit - $port_margin}]]
}
set buffer_delay 30.0
# The buffer at the registers (see below) adds its own delay
set leaf_delay 20.0
# Half of 28.3 ohm/um times 0.210 fF/um, in ps per um squared
set wire_ps_per_um2 0.00297
set port_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx8_ASAP7_75t_L
# Registers within this distance (um, in x plus y) of a cluster's first register share its buffer
set leaf_radius 20.0
# The choices are all made before the first edit. A register on a clock net with other loads is
# taken off it alone; the others stay on the net as it was.
set moves {}
dict for {clock pins} $port_clock_pins {
    foreach pin $pins {
        lassign [dict get $offsets [get_full_name $pin]] late early slow_offset
        if {$early < -($port_limit - $port_margin)} {
            note [format "  %s: %.1f ps before the mean, left as it is (only late registers are moved)" [get_full_name $pin] [expr {-$early}]]
        }
        if {$late < $port_limit - $port_margin} continue
        set clock_net [get_nets -of_objects $pin]
        set shared [expr {[llength [get_pins -of_objects $clock_net -filter "direction == input"]] > 1}]
        # The late arrival that would put the register on the mean at the slow corner
        set target [expr {[get_property $pin arrival_max_rise] - $slow_offset}]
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
            set estimate [expr {[get_property $input arrival_max_rise] + $buffer_delay + $leaf_delay + $wire_ps_per_um2 * $length * $length}]
            if {abs($estimate - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($estimate - $target)}]
                set best_estimate [expr {$estimate - $target}]
            }
        }
        if {$best eq ""} {
            note [format "  %s: %.1f ps after the mean, with no buffer above it, left as it is" [get_full_name $pin] $late]
            continue
        }
        lappend moves [list $pin $best $late $best_estimate $shared]
    }
}
# The registers fed from one upstream net share one new buffer, placed at that net's driver, so
# that the upstream net gains one load and a short wire. Run 08b gave each register a buffer of its
# own at the register: 9 buffers and their wires on one net (62 fF) made the leaf buffer after it
# 84 ps slow and the registers left on that leaf 60 ps late (hold -41.3 ps at FF); one buffer for
# each pair of old and upstream net, at the registers, still read -20.1 ps on placement
# estimates (runs/08). That buffer then drives a second one at each cluster of its registers,
# which drives them over short wires: run 08c hung 9 registers straight on the buffer at the
# driver, and the long wire gave them 129.5 ps of clock slew at TT, against 60 (runs/09).
proc clusters_of {pins radius} {
    set clusters {}
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
        lassign [location_of $pin] x y
        set found -1
        set index 0
        foreach cluster $clusters {
            lassign [lindex $cluster 0] sx sy
            if {abs($sx - $x) + abs($sy - $y) <= $radius} { set found $index; break }
            incr index
        }
        if {$found < 0} {
            lappend clusters [list [list $x $y] [list $pin]]
        } else {
            set cluster [lindex $clusters $found]
            lset clusters $found 1 [concat [lindex $cluster 1] [list $pin]]
        }
    }
    return [lmap cluster $clusters { lindex $cluster 1 }]
}
set leaf_buffers {}
set groups [dict create]
foreach move $moves {
    dict lappend groups [get_full_name [lindex $move 1]] $move
}
set rehung 0
dict for {key group} $groups {
    set pins [lmap move $group { lindex $move 0 }]
    set best [lindex $group 0 1]
    set old_nets [lsort -unique [lmap pin $pins { get_full_name [get_nets -of_objects $pin] }]]
    set source [get_pins -of_objects $best -filter "direction == output"]
    insert_buffer -buffer_cell $port_cell -load_pins $pins -location [location_of $source] -buffer_name clk_port \
        -net_name clk_port_net -load_pins_on_diff_nets
    set new_net [get_nets -of_objects [lindex $pins 0]]
    set buffer [[get_pins -of_objects $new_net -filter "direction == output"] instance]
    set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
    set feeding [get_nets -of_objects $buffer_input]
    if {[get_full_name $feeding] ne [get_full_name $best]} {
        disconnect_pin $feeding $buffer_input
        connect_pin $best $buffer_input
    }
    foreach cluster [clusters_of $pins $leaf_radius] {
        set xs [lmap pin $cluster { lindex [location_of $pin] 0 }]
        set ys [lmap pin $cluster { lindex [location_of $pin] 1 }]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_buffer -buffer_cell $leaf_cell -load_pins $cluster -location $centre -buffer_name clk_port_leaf \
            -net_name clk_port_leaf_net
        set leaf [[get_pins -of_objects [get_nets -of_objects [lindex $cluster 0]] -filter "direction == output"] instance]
        set leaf_input_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
        if {[get_full_name $leaf_input_net] ne [get_full_name $new_net]} {
            error "leaf buffer [get_full_name $leaf] is fed from [get_full_name $leaf_input_net], not from [get_full_name $new_net]"
        }
        lassign [location_of $source] sx sy
        note [format "  %s at (%.1f, %.1f) um drives %d registers, %.1f um from %s" [get_full_name $leaf] {*}$centre \
            [llength $cluster] [expr {abs([lindex $centre 0] - $sx) + abs([lindex $centre 1] - $sy)}] [get_full_name $buffer]]
        lappend leaf_buffers [get_full_name $leaf]
    }
    foreach move $group {
        lassign $move pin best late estimate shared
        note [format "  %s: %.1f ps after the mean%s, now fed from %s by %s (estimate %.1f ps from the mean)" [get_full_name $pin] $late \
            [expr {$shared ? " on a shared leaf net" : ""}] [get_full_name $best] [get_full_name $buffer] $estimate]
        incr rehung
    }
    # Repeaters left without a load are removed
    foreach old_name $old_nets {
        set net [get_nets -quiet $old_name]
        while {[llength $net]} {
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
}
note "port registers moved: $rehung, with [dict size $groups] new clock buffers at upstream drivers and [llength $leaf_buffers] at the registers"

# SLEW, CAPACITANCE, SETUP AND HOLD
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8
report_corners "after the edits (touched nets without wires)"

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that the edits left as it was is locked, so that legalisation moves only the others.
# Returns the cells that are new, resized or moved against the snapshot.
proc snapshot {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}
proc place_changed {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement
    return $changed
}
proc count_removed {before} {
    set removed 0
    dict for {name value} $before {
        if {[$::block findInst $name] eq "NULL"} { incr removed }
    }
    return $removed
}
set changed [place_changed $before]
global_route -end_incremental
note "cells new, resized or moved: [llength $changed], removed: [count_removed $before]"

# SLEW AND CAPACITANCE ONCE MORE
# Every net is now estimated from its placement (flow/wire_rc.tcl), the edits' new nets with their
# wires, and slew and capacitance are repaired again with a margin of 20%: the estimates read the
# new repeater nets of run 07b 18% under extraction (wire30034, 21.8 fF against 26.7). The
# extracted parasitics are not read again, since they no longer fit the nets that the edits split;
# with them, the second repair read setup 166 ps worse (runs/08). Global-route parasitics don't
# serve either: on this routed database they read hold 120 ps worse than extraction, and the
# resizer then fails to build trees from the global routes (RSZ-0074); repair_timing after
# placement estimates stops with GRT-0703 (runs/08). Setup and hold are left to parts 3 and 4.
estimate_parasitics -placement
report_corners "on placement estimates, after the edits"
note "slew and capacitance on placement estimates, after the edits (limits less 20%):"
set second [snapshot]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
set changed [place_changed $second]
global_route -end_incremental
note "second slew repair: cells new, resized or moved: [llength $changed], removed: [count_removed $second]"
report_corners "on placement estimates, after the second slew repair"
# The moved registers once more, on placement estimates: clock arrival against the mean (sign-off's
# measure) and clock-pin slew at the slow corner, which bounds the TT slew that sign-off limits
note "moved port registers on placement estimates, at the end:"
set moved_pins [dict create]
foreach move $moves { dict set moved_pins [get_full_name [lindex $move 0]] 1 }
dict for {clock pins} $port_clock_pins {
    lassign [::clock_arrival::measure $clock] name all means
    dict for {pin corners} $all {
        set pin_name [get_full_name $pin]
        if {![dict exists $moved_pins $pin_name]} continue
        set text [join [lmap {corner time} $corners { format "%s %+.1f ps" $corner [expr {1e12 * ($time - [dict get $means $corner])}] }] ", "]
        set slew [expr {max([get_property [get_pins $pin_name] slew_max_rise], [get_property [get_pins $pin_name] slew_max_fall])}]
        note [format "  %s: %s from the mean; clock slew %.1f ps" $pin_name $text $slew]
    }
}
note "slew and capacitance on placement estimates, at the end:"
report_check_types -max_slew -max_capacitance -violators >> $report_file
write_db $results/5_3_eco_edit.odb
