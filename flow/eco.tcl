# ECO ON THE ROUTED DATABASE, PART 1: THE CHOICE OF THRESHOLD SWAPS
# Only threshold flavours are swapped. The flavours of a cell share its footprint and pin shapes,
# so every wire stays as routed and no routing is needed. This session chooses the swaps on
# parasitics extracted from the routed database, and writes them to 5_3_eco_swaps.txt for part 2
# (flow/eco_apply.tcl), which makes them and confirms that every wire is unchanged. Hold on port
# paths is repaired after it, one corner at a time (flow/eco_hold.tcl). The resizer is
# not used: it needs the global router open, which drops the wires of every net that a swap
# touches, and it then times those nets on global routes (runs/07).
set results $::env(RESULTS_DIR)
set reports $results/reports
# The routed database: the routing stage's, or the ECO's own routing when it has one
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $results/$input.odb
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# CORNERS AND CONSTRAINTS
# The slow and fast corners only, as in every other stage. The SDC counts the port budgets from
# the mean clock arrival at the corners loaded, so a third corner moves them: with the typical
# corner loaded, hold swaps on the read request inputs cost 34 ps of setup at SS (runs/07).
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

set list_file [open $::env(DONT_USE_LIST)]
set dont_use [read $list_file]
close $list_file
if {![llength $dont_use]} { error "empty do-not-use list $::env(DONT_USE_LIST)" }
set_dont_use [get_lib_cells -quiet $dont_use]
set barred [dict create]
foreach name $dont_use { dict set barred $name 1 }

# EXTRACTED PARASITICS, THEN THE SDC
# The SPEF is read before the SDC, as in sign-off's session: the SDC's at_mean_arrival picks the
# reference register for the port budgets from the arrivals at the time it is read, and before the
# SPEF those are timed without wires (runs/08: a register 12 ps off the extracted mean was taken).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_3_eco_before.spef
foreach corner {slow fast} { read_spef -corner $corner $results/5_3_eco_before.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report_file $reports/5_3_eco.rpt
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
        note [format "  %-7s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
report_corners "extracted, before the ECO"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# FLAVOURS
# The suffix names the flavour: _R is RVT, _L LVT, _SL SLVT, from slow to fast. No flop,
# latch or clock gate may be SLVT (doc/cell_list.rst), and no barred cell is used.
set order {R L SL}
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> found]} { return $found }
    return ""
}
proc other_flavour {cell step} {
    set master [get_property $cell ref_name]
    set now [flavour $master]
    if {$now eq ""} { return "" }
    set index [expr {[lsearch $::order $now] + $step}]
    if {$index < 0 || $index >= [llength $::order]} { return "" }
    set to [lindex $::order $index]
    set name [regsub {_(R|L|SL)$} $master "_$to"]
    if {[dict exists $::barred $name] || [get_lib_cells -quiet */$name] eq ""} { return "" }
    if {$to eq "SL" && [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]} { return "" }
    return $name
}

# REGISTERS
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set endpoints [concat [all_registers -data_pins] [all_outputs]]

# SETUP
# The worst path to each register input or output that misses setup at SS, with 5 ps to spare,
# is traced back through the input of least slack of each cell, and each cell on it that has a
# faster flavour is made faster. The choices of a round are all made before its first swap.
proc critical_cells {endpoint} {
    set cells {}
    set pin $endpoint
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [$driver instance]
        lappend cells $cell
        if {[dict exists $::registers [get_full_name $cell]]} break
        set next ""
        set next_slack 1e9
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_max]
            if {$slack ne "" && $slack < $next_slack} {
                set next $input
                set next_slack $slack
            }
        }
        if {$next eq ""} break
        set pin $next
    }
    return $cells
}
for {set round 0} {$round < 10} {incr round} {
    set chosen [dict create]
    set missing 0
    foreach endpoint $endpoints {
        set slack [get_property $endpoint slack_max]
        if {$slack eq "" || $slack >= 5.0} continue
        incr missing
        foreach cell [critical_cells $endpoint] {
            if {[other_flavour $cell 1] ne ""} { dict set chosen [get_full_name $cell] $cell }
        }
    }
    dict for {name cell} $chosen { replace_cell $cell [other_flavour $cell 1] }
    note "setup round $round: $missing endpoints within 5 ps, [dict size $chosen] cells made faster"
    if {![dict size $chosen]} break
}
report_corners "after the setup swaps"

# SLEW AND CAPACITANCE
# The driver of each net with a pin over its slew or capacitance limit at SS is made faster, a
# flavour at a time. The pins are read from the timer's own report.
proc limit_violators {} {
    set file $::results/5_3_eco_limits.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $file
    set text [open $file]
    set pins {}
    while {[gets $text line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $text
    return $pins
}
for {set round 0} {$round < 2} {incr round} {
    set drivers [dict create]
    foreach name [limit_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "the limit report names $name, which is no pin or port" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [$driver instance]] [$driver instance]
        }
    }
    set swapped 0
    dict for {name cell} $drivers {
        set to [other_flavour $cell 1]
        if {$to eq ""} continue
        replace_cell $cell $to
        incr swapped
    }
    note "slew round $round: [dict size $drivers] drivers of nets over a limit, $swapped made faster"
    if {!$swapped} break
}

# HOLD
# Each register input that misses hold, with 3 ps to spare, at FF, gets one cell of the
# four levels before it made slower: the one that keeps the most setup slack at SS, if that is at
# least 40 ps. The cells are found by the pins' slacks and the fan-in, not by path reports, which
# crash once cells have been swapped in the session. The choices of a round are all made before
# its first swap.
for {set round 0} {$round < 12} {incr round} {
    set chosen [dict create]
    set missing 0
    foreach endpoint $endpoints {
        if {[get_property $endpoint direction] ne "input"} continue
        set hold [get_property $endpoint slack_min]
        if {$hold eq "" || $hold >= 3.0} continue
        incr missing
        set own [get_full_name [$endpoint instance]]
        set best ""
        set best_slack 40.0
        foreach cell [get_fanin -to $endpoint -only_cells -flat -levels 4] {
            if {[get_full_name $cell] eq $own || [other_flavour $cell -1] eq ""} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $output is_clock]} continue
                set setup [get_property $output slack_max]
                if {$setup ne "" && $setup > $best_slack} {
                    set best $cell
                    set best_slack $setup
                }
            }
        }
        if {$best ne ""} { dict set chosen [get_full_name $best] $best }
    }
    dict for {name cell} $chosen { replace_cell $cell [other_flavour $cell -1] }
    note "hold round $round: $missing register inputs within 3 ps, [dict size $chosen] cells made slower"
    if {![dict size $chosen]} break
}
report_corners "after the slew and hold swaps"

# SETUP SLACK FOR THE HOLD SESSIONS
# flow/eco_hold.tcl repairs hold with one corner loaded, as sign-off times it, and may then make
# slower only a cell listed here, whose output keeps at least 40 ps of setup slack at SS.
set slack_file [open $results/5_3_eco_setup_slack.txt w]
foreach cell [get_cells -hierarchical *] {
    if {[other_flavour $cell -1] eq ""} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} continue
        set setup [get_property $output slack_max]
        if {$setup ne "" && $setup >= 40.0} { puts $slack_file [list [get_full_name $cell] $setup] }
    }
}
close $slack_file

# THE SWAPS
set list [open $results/5_3_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "the ECO added $name" }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        puts $list [list $name [dict get $before $name] $master]
        incr count
    }
}
close $list
if {[llength [$block getInsts]] != [dict size $before]} { error "the ECO removed cells" }
note "threshold swaps: $count"
report_check_types -max_slew -max_capacitance -violators >> $report_file
