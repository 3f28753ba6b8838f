set results $::env(RESULTS_DIR)
set reports $results/reports
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
set_thread_count $::env(NUM_CORES)
suppress_message STA 1010

# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database is extracted, and the one SPEF serves both corners, since ASAP7 has one RC set.
# Its SPEF is read before the SDC, as in sign-off's session: the SDC's at_mean_arrival picks the
# reference register for the port budgets from the arrivals at the time it is read (runs/08).
# Anything earlier is timed on placement estimates.
if {[grt::have_detailed_route [ord::get_db_block]]} {
    set parasitics "extracted"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/$stage.spef
    read_spef -corner slow $results/$stage.spef
    read_spef -corner fast $results/$stage.spef
    read_sdc $::env(SDC_FILE)
} else {
    read_sdc $::env(SDC_FILE)
    set parasitics "placement estimates"
    source [file join [file dirname [info script]] wire_rc.tcl]
    estimate_parasitics -placement
}

# MACROS
set block [ord::get_db_block]
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { lappend macros $cell }
}
set macro_clock_pins [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]

# SUMMARY
set summary [open $reports/${stage}_summary.rpt w]
puts $summary "$stage, parasitics from $parasitics"
puts $summary ""
puts $summary "corner  setup WNS   setup TNS    hold WNS    hold TNS   macro input hold"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set macro_hold [[lindex [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs -sort_by_slack] 0] slack]
    puts $summary [format "%-6s %10.1f %11.1f %11.1f %11.1f %18.1f" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
        [expr {1e12 * $macro_hold}]]
}
puts $summary "(ps)"

# CLOCK ARRIVALS
# Registers by their mean arrival at each corner, as the port budgets count it. The macro branch
# is taken midway between its early and late arrival, from its setup and hold checks.
puts $summary ""
puts $summary "corner  registers   macros   macro lead   macro spread"
foreach corner {slow fast} {
    set arrivals {}
    foreach pin $macro_clock_pins {
        set inputs [get_pins -of_objects [$pin instance] -filter "direction == input && !is_clock"]
        set late [[lindex [find_timing_paths -path_delay max -scenes $corner -to $inputs -sort_by_slack] 0] target_clk_delay]
        set early [[lindex [find_timing_paths -path_delay min -scenes $corner -to $inputs -sort_by_slack] 0] target_clk_delay]
        lappend arrivals [expr {1e12 * ($late + $early) / 2}]
    }
    set registers [mean_clock_arrival core_clk $corner]
    set macro_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $summary [format "%-6s %10.1f %8.1f %12.1f %14.1f" $corner $registers $macro_mean \
        [expr {$registers - $macro_mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts $summary "(ps)"

# PORT REGISTERS
# Registers that the data ports reach, by their clock arrival against the mean of all registers of
# that clock: late arrivals at the slow corner and early ones at the fast corner. Scan enable and
# the resets reach every register and have no budget, so they are left out.
puts $summary ""
puts $summary "clock     registers   port registers   slow: worst offset   fast: worst offset"
foreach clock {core_clk ring_clk} {
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend all $pin }
    }
    set port_cells {}
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_en" && ![string match *_rst_n [get_name $port]]} { lappend data_inputs $port }
    }
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] { lappend port_cells [get_full_name [$pin instance]] }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] { lappend port_cells [get_full_name [$pin instance]] }
    set port_cells [lsort -unique $port_cells]
    set at_ports {}
    foreach pin $all {
        if {[get_full_name [$pin instance]] in $port_cells} { lappend at_ports $pin }
    }
    set offsets {}
    foreach side {max min} {
        set total 0.0
        foreach pin $all { set total [expr {$total + [get_property $pin arrival_${side}_rise]}] }
        set mean [expr {$total / [llength $all]}]
        set worst 0.0
        foreach pin $at_ports { set worst [expr {max($worst, abs([get_property $pin arrival_${side}_rise] - $mean))}] }
        lappend offsets $worst
    }
    puts $summary [format "%-9s %9d %16d %20.1f %20.1f" $clock [llength $all] [llength $at_ports] {*}$offsets]
}
puts $summary "(ps)"

# CELLS
# Hold buffers are the repair steps' hold* instances. The SLVT share counts standard cells without
# the physical-only ones (tap, fill, decap).
set instances 0
set hold_buffers 0
set slvt 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} continue
    incr instances
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
    if {[string match clk* [$inst getName]]} { incr clock_buffers }
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary ""
puts $summary "standard cells $instances, SLVT [format %.1f [expr {100.0 * $slvt / $instances}]]%, hold buffers $hold_buffers, clock tree cells $clock_buffers"
close $summary
puts [exec cat $reports/${stage}_summary.rpt]

# PATHS
foreach {corner kind} {slow max slow min fast min} {
    set title [expr {$kind eq "max" ? "setup" : "hold"}]
    report_checks -path_delay $kind -scenes $corner -group_path_count 5 -format end > $reports/${stage}_${title}_${corner}.rpt
    report_checks -path_delay $kind -scenes $corner -fields {slew cap fanout} -digits 1 >> $reports/${stage}_${title}_${corner}.rpt
}
report_checks -path_delay min -scenes fast -to $macro_inputs -format full_clock_expanded -digits 1 > $reports/${stage}_macro_hold_fast.rpt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/${stage}_clock_${corner}.rpt
    report_clock_skew -setup -scenes $corner >> $reports/${stage}_clock_${corner}.rpt
    report_clock_skew -hold -scenes $corner >> $reports/${stage}_clock_${corner}.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
