# SESSION
# The slow corner alone, in functional mode, on the hand-off SPEF of the routed database
read_db $::env(TARGETS_DB)
set_thread_count $::env(NUM_CORES)
suppress_message STA 1010
if {![grt::have_detailed_route [ord::get_db_block]]} {
    error "clock_targets: $::env(TARGETS_DB) has no detailed routing"
}
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_spef $::env(TARGETS_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# An unannotated net would be timed without its wire. Unused macro outputs drive nothing and
# have no parasitics, so only drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    error "clock_targets: no annotation counts in: $annotation"
}
set lines [expr {$count > 0 ? [split [string trim $listed] \n] : {}}]
if {[llength $lines] != $count} {
    error "clock_targets: $count unannotated drivers, but the report lists [llength $lines]"
}
set unannotated {}
foreach line $lines {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} { error "clock_targets: no pin $line in the annotation report" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend unannotated [get_full_name $pin]
    }
}
if {[llength $unannotated] > 0 || $partial > 0} {
    error "clock_targets: [llength $unannotated] loaded drivers and $partial partially have no parasitics from $::env(TARGETS_SPEF): [lrange $unannotated 0 4]"
}

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc clock_pin {inst} {
    return [get_pins -of_objects $inst -filter "direction == input && is_clock"]
}

# REGISTER GROUPS
# A register belongs to the group entry that its clock path passes, as the tree stage built them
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

set groups [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict lappend groups [entry_of $pin] $pin
}
if {[dict exists $groups ""]} {
    error "clock_targets: [llength [dict get $groups {}]] registers do not hang on a group entry"
}
if {[dict size $groups] < 2} {
    error "clock_targets: [dict size $groups] register groups found"
}
set means [dict create]
dict for {entry pins} $groups {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [arrival $pin]}] }
    dict set means $entry [expr {$total / [llength $pins]}]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]

# MATCH LOOP PAIRS
# Every pair of loop registers that a data path joins, by launch clock arrival less capture
# clock arrival. Only the functional inputs count as captures, because the scan inputs are off
# in functional mode.
source [file join [file dirname [info script]] .. flow loop.tcl]
set loop [dict create]
foreach cell [get_cells *] {
    if {![is_register [sta::sta_to_db_inst $cell]]} continue
    set name [get_full_name $cell]
    foreach pattern $loop_register_patterns {
        if {[string match $pattern $name]} {
            dict set loop $name $cell
            break
        }
    }
}
if {[dict size $loop] < 100} {
    error "clock_targets: the match loop has only [dict size $loop] registers"
}

# Clock gate enables are captured at the gate's own clock pin, ahead of its registers
set pairs 0
set over 0
set over_flops 0
set worst ""
set worst_flop ""
dict for {name cell} $loop {
    set capture [arrival [clock_pin $cell]]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input lib_pin_name] ni {D ENA}} continue
        foreach start [get_fanin -to $input -startpoints_only -flat] {
            set launch_name [get_full_name [$start instance]]
            if {![dict exists $loop $launch_name]} continue
            set skew [expr {[arrival [clock_pin [$start instance]]] - $capture}]
            incr pairs
            if {$skew > 25.0} { incr over }
            if {$worst eq "" || $skew > [lindex $worst 0]} { set worst [list $skew $launch_name $name] }
            if {[get_property $input lib_pin_name] ne "D"} continue
            if {$skew > 25.0} { incr over_flops }
            if {$worst_flop eq "" || $skew > [lindex $worst_flop 0]} { set worst_flop [list $skew $launch_name $name] }
        }
    }
}
if {$pairs == 0 || $worst_flop eq ""} {
    error "clock_targets: no data path joins two match loop registers"
}

# WORST LOOP PATH
set launch_pins [lmap cell [dict values $loop] { clock_pin $cell }]
set capture_pins {}
foreach cell [dict values $loop] {
    lappend capture_pins {*}[get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == D || lib_pin_name == ENA)"]
}
set path [lindex [find_timing_paths -path_delay max -from $launch_pins -to $capture_pins -sort_by_slack] 0]

# REPORT
set report [open $::env(TARGETS_REPORT) w]
puts $report "core_clk register groups, mean clock arrival at SS (ps, late), on $::env(TARGETS_SPEF)"
dict for {entry pins} $groups {
    puts $report [format "  %-28s %6d registers %8.1f" $entry [llength $pins] [dict get $means $entry]]
}
puts $report [format "group spread %.1f ps, target at most 20.0 ps: %s" $spread [expr {$spread <= 20.0 ? "met" : "missed"}]]
puts $report ""
puts $report "match loop: [dict size $loop] registers, $pairs register pairs joined by a data path"
puts $report [format "worst launch to capture skew %.1f ps (%s to %s), target at most 25.0 ps: %s" \
    {*}$worst [expr {[lindex $worst 0] <= 25.0 ? "met" : "missed"}]]
puts $report [format "worst between flops %.1f ps (%s to %s)" {*}$worst_flop]
puts $report "pairs over 25 ps: $over ($over_flops between flops)"
puts $report [format "worst loop setup path: slack %.1f ps, %s to %s, clock skew as timed %.1f ps" \
    [expr {1e12 * [$path slack]}] [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]] \
    [expr {1e12 * [$path clk_skew]}]]
close $report
puts [exec cat $::env(TARGETS_REPORT)]
