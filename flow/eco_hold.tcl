# ECO ON THE ROUTED DATABASE: HOLD AT ONE CORNER
# The SDC counts the port budgets from the mean clock arrival at the corners loaded, and sign-off
# times each corner in a session of its own, where an input's hold check can be 9 ps worse than
# with the slow and fast corners loaded together (runs/07). This session loads the one corner
# ECO_HOLD_CORNER (fast or typical), makes the swaps listed so far, and makes slower one cell of
# the four levels before each register input that misses hold with 3 ps to spare, and before each
# macro data input with less than 12 ps. Only a cell that flow/eco.tcl listed with at least 40 ps
# of setup slack at SS is made slower, once. Paths from input ports had a margin of 15 ps while
# the ECO read the SDC before the SPEF (runs/07); with both corners' budgets now as sign-off's,
# that margin only made the paths slower: run 08c's swaps for it took setup at SS from +9.4 to
# -10.3 ps on the read request inputs, several cells of one path each within its own 40 ps
# (runs/08).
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
        if {$hold eq ""} continue
        set margin [expr {[dict exists $macro_inputs [get_full_name $endpoint]] ? 12.0 : 3.0}]
        if {$hold >= $margin} continue
        incr missing
        set own [get_full_name [$endpoint instance]]
        foreach cell [get_fanin -to $endpoint -only_cells -flat -levels 4] {
            set name [get_full_name $cell]
            if {$name eq $own || ![dict exists $allowed $name] || [dict exists $made $name] || [slower $cell] eq ""} continue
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
        dict set made $name 1
    }
    puts $report "$corner hold round $round: $missing register inputs within 3 ps or macro inputs within 12 ps, [dict size $chosen] cells made slower"
    if {![dict size $chosen]} break
}
# A register input still below zero with no cell left to slow: the buffer that drives its clock
# pin is made a flavour faster, and kept so only if no hold slack at this corner ends lower than
# before. Run 08c's last miss at FF (-0.67 ps, wr_cell[163] to u_write.spare[170], both cells before
# it RVT hold buffers) went to +0.55 ps this way (runs/08). Setup at SS is repaired after this
# session (flow/eco_setup.tcl).
proc faster {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF.*)_(R|L)$} $master -> name now]} { return "" }
    set to [expr {$now eq "R" ? "${name}_L" : "${name}_SL"}]
    if {[dict exists $::barred $to] || [get_lib_cells -quiet */$to] eq ""} { return "" }
    return $to
}
foreach endpoint $endpoints {
    set hold [get_property $endpoint slack_min]
    if {$hold eq "" || $hold >= 0.0} continue
    set clock_pin [get_pins -quiet -of_objects [$endpoint instance] -filter "direction == input && is_clock"]
    if {[llength $clock_pin] != 1} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set buffer [$driver instance]
    set to [faster $buffer]
    if {$to eq ""} continue
    set worst [sta::worst_slack -min]
    set from [get_property $buffer ref_name]
    replace_cell $buffer $to
    set now [sta::worst_slack -min]
    if {[get_property $endpoint slack_min] > $hold && $now >= min($worst, 0.0)} {
        set db_name [[sta::sta_to_db_inst $buffer] getName]
        set first [expr {[dict exists $swaps $db_name] ? [lindex [dict get $swaps $db_name] 0] : $from}]
        dict set swaps $db_name [list $first $to]
        puts $report [format "%s: clock buffer %s made faster (%s), hold %.1f to %.1f ps" [get_full_name $endpoint] \
            [get_full_name $buffer] $to $hold [get_property $endpoint slack_min]]
    } else {
        replace_cell $buffer $from
    }
}
puts $report [format "%s corner alone, after its hold swaps: hold WNS %.1f ps" $corner [sta::worst_slack -min]]
close $report

set file [open $results/5_3_eco_swaps.txt w]
dict for {name pair} $swaps {
    lassign $pair from to
    if {$from ne $to} { puts $file [list $name $from $to] }
}
close $file
