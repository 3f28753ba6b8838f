# ECO ON THE ROUTED DATABASE: HOLD AT ONE CORNER
# The SDC counts the port budgets from the mean clock arrival at the corners loaded, and sign-off
# times each corner in a session of its own, where an input's hold check can be 9 ps worse than
# with the slow and fast corners loaded together (runs/07). This session loads the one corner
# ECO_HOLD_CORNER (fast or typical), makes the swaps listed so far, and makes slower one cell of
# the four levels before each register input that misses hold with 3 ps to spare, or 15 ps on a
# path from an input port, and before each macro data input with less than 12 ps.
# Only a cell that flow/eco.tcl listed with at least 40 ps of setup slack at SS is made slower,
# by two flavours at most in the session (SLVT to LVT to RVT): with one, run 08b's FF session ran
# out of cells before 76 register inputs.
set results $::env(RESULTS_DIR)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $results/$input.odb
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

set corner $::env(ECO_HOLD_CORNER)
if {$corner eq "fast"} {
    set libs $::env(FAST_LIBS)
} elseif {$corner eq "typical"} {
    set libs {}
    foreach lib $::env(SLOW_LIBS) {
        set typical [string map {_SS_ _TT_} $lib]
        if {![file exists $typical]} { error "no typical view $typical" }
        lappend libs $typical
    }
} else {
    error "ECO_HOLD_CORNER is $corner, not fast or typical"
}
foreach lib $libs { read_liberty $lib }
# The SPEF is read before the SDC, as in sign-off's session: the SDC's at_mean_arrival picks the
# reference register for the port budgets from the arrivals at the time it is read, and before the
# SPEF those are timed without wires (runs/08: a register 12 ps off the extracted mean was taken).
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
set allowed [dict create]
set file [open $results/5_3_eco_setup_slack.txt]
while {[gets $file line] >= 0} { dict set allowed [lindex $line 0] 1 }
close $file
if {[dict size $allowed] < 1000} { error "only [dict size $allowed] cells in 5_3_eco_setup_slack.txt" }

proc slower {cell} {
    set master [get_property $cell ref_name]
    set name [regsub {_(L|SL)$} $master {}]
    if {$name eq $master} { return "" }
    set to [expr {[string match *_SL $master] ? "${name}_L" : "${name}_R"}]
    if {[dict exists $::barred $to] || [get_lib_cells -quiet */$to] eq ""} { return "" }
    return $to
}

set endpoints [all_registers -data_pins]
set inputs [dict create]
foreach port [all_inputs -no_clocks] { dict set inputs [get_full_name $port] 1 }
# The macros' data inputs are held to 12 ps: doc/spec.rst (Clock tree targets) asks for 10 ps of
# hold at them at FF
set macro_inputs [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input && !is_clock"] {
        dict set macro_inputs [get_full_name $pin] 1
        lappend endpoints $pin
    }
}
if {[dict size $macro_inputs] < 100} { error "only [dict size $macro_inputs] macro data inputs found" }
set endpoints [lsort -unique $endpoints]
set report [open $results/reports/5_3_eco.rpt a]
puts $report [format "%s corner alone, before its hold swaps: hold WNS %.1f ps" $corner [sta::worst_slack -min]]
set made [dict create]
for {set round 0} {$round < 8} {incr round} {
    set chosen [dict create]
    set missing 0
    foreach endpoint $endpoints {
        set hold [get_property $endpoint slack_min]
        if {$hold eq "" || $hold >= 15.0} continue
        if {[dict exists $macro_inputs [get_full_name $endpoint]]} {
            if {$hold >= 12.0} continue
        } elseif {$hold >= 3.0} {
            set from_port 0
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                if {[dict exists $inputs [get_full_name $start]]} { set from_port 1; break }
            }
            if {!$from_port} continue
        }
        incr missing
        set own [get_full_name [$endpoint instance]]
        foreach cell [get_fanin -to $endpoint -only_cells -flat -levels 4] {
            set name [get_full_name $cell]
            if {$name eq $own || ![dict exists $allowed $name] || ([dict exists $made $name] && [dict get $made $name] >= 2) || [slower $cell] eq ""} continue
            dict set chosen $name $cell
            break
        }
    }
    dict for {name cell} $chosen {
        set to [slower $cell]
        # The list names instances as the database does, with escaped brackets
        set db_name [[sta::sta_to_db_inst $cell] getName]
        set from [expr {[dict exists $swaps $db_name] ? [lindex [dict get $swaps $db_name] 0] : [get_property $cell ref_name]}]
        replace_cell $cell $to
        dict set swaps $db_name [list $from $to]
        dict incr made $name
    }
    puts $report "$corner hold round $round: $missing register inputs within 3 ps, or 15 ps from an input, or macro inputs within 12 ps, [dict size $chosen] cells made slower"
    if {![dict size $chosen]} break
}
puts $report [format "%s corner alone, after its hold swaps: hold WNS %.1f ps" $corner [sta::worst_slack -min]]
close $report

set file [open $results/5_3_eco_swaps.txt w]
dict for {name pair} $swaps {
    lassign $pair from to
    if {$from ne $to} { puts $file [list $name $from $to] }
}
close $file
