# ECO ON THE ROUTED DATABASE: SETUP AT SS ALONE
# Sign-off times the slow corner in a session of its own. The hold sessions (flow/eco_hold.tcl)
# make a cell slower only where its output keeps 40 ps of setup slack at SS, but several cells of
# one path can each be made slower: on run 08c, with a 15 ps hold margin on input-port paths, that
# took setup at SS alone from +9.4 to -10.3 ps on the read request inputs (runs/08). This last
# session loads the slow corner alone, makes the swaps listed so far, and makes each cell on the
# worst path to an input or output that misses setup with 5 ps to spare a flavour faster, as
# flow/eco.tcl does.
set results $::env(RESULTS_DIR)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $results/$input.odb
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
# The SPEF is read before the SDC, as in sign-off's session (runs/08)
read_spef $results/5_3_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set list_file [open $::env(DONT_USE_LIST)]
set barred [dict create]
foreach name [read $list_file] { dict set barred $name 1 }
close $list_file

# The swaps so far, by instance: the master in the database and the one chosen
set swaps [dict create]
set file [open $results/5_3_eco_swaps.txt]
while {[gets $file line] >= 0} {
    lassign $line name from to
    dict set swaps $name [list $from $to]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { error "the swap list names $name, which the timer does not find once" }
    replace_cell $cell $to
}
close $file

# A flavour faster: RVT to LVT to SLVT; no flop, latch or clock gate SLVT (doc/cell_list.rst)
proc faster {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_(R|L)$} $master -> name now]} { return "" }
    set to [expr {$now eq "R" ? "${name}_L" : "${name}_SL"}]
    if {[string match *_SL $to] && [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]} { return "" }
    if {[dict exists $::barred $to] || [get_lib_cells -quiet */$to] eq ""} { return "" }
    return $to
}

set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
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

set endpoints [concat [all_registers -data_pins] [all_outputs]]
set report [open $results/reports/5_3_eco.rpt a]
puts $report [format "slow corner alone, before its setup swaps: setup WNS %.1f ps" [sta::worst_slack -max]]
for {set round 0} {$round < 10} {incr round} {
    set chosen [dict create]
    set missing 0
    foreach endpoint $endpoints {
        set slack [get_property $endpoint slack_max]
        if {$slack eq "" || $slack >= 5.0} continue
        incr missing
        foreach cell [critical_cells $endpoint] {
            if {[faster $cell] ne ""} { dict set chosen [get_full_name $cell] $cell }
        }
    }
    dict for {name cell} $chosen {
        set to [faster $cell]
        set db_name [[sta::sta_to_db_inst $cell] getName]
        set from [expr {[dict exists $swaps $db_name] ? [lindex [dict get $swaps $db_name] 0] : [get_property $cell ref_name]}]
        replace_cell $cell $to
        dict set swaps $db_name [list $from $to]
    }
    puts $report "slow setup round $round: $missing endpoints within 5 ps, [dict size $chosen] cells made faster"
    if {![dict size $chosen]} break
}
puts $report [format "slow corner alone, after its setup swaps: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report

set file [open $results/5_3_eco_swaps.txt w]
dict for {name pair} $swaps {
    lassign $pair from to
    if {$from ne $to} { puts $file [list $name $from $to] }
}
close $file
