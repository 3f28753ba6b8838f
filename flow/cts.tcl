set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/3_place.odb
set_thread_count $::env(NUM_CORES)

# CORNERS AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_sdc $::env(SDC_FILE)

set list_file [open $::env(DONT_USE_LIST)]
set dont_use [read $list_file]
close $list_file
if {![llength $dont_use]} { error "empty do-not-use list $::env(DONT_USE_LIST)" }
set_dont_use [get_lib_cells -quiet $dont_use]

# WIRE PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]

# PROCEDURES
proc um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc location_of {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [location_of $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Inserts a buffer between a net and some of its loads, and returns the new instance.
# insert_buffer appends a number to the names it is given, so the result is read back.
proc add_buffer {cell net loads location name} {
    set on_net [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
    insert_buffer -buffer_cell $cell {*}$on_net -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    return [$driver instance]
}

# Mean clock arrival over pins: late at the slow corner (max) or early at the fast one (min)
proc mean_arrival {pins side} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_${side}_rise]}] }
    return [expr {$total / [llength $pins]}]
}

# CELLS
set trunk_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_cell BUFx4_ASAP7_75t_L

# MACROS
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { lappend macros $cell }
}
set macro_clock_pins [get_pins -of_objects $macros -filter "direction == input && is_clock"]
puts "macros: [llength $macros], clock pins: [llength $macro_clock_pins]"

set block [ord::get_db_block]
set core_port [$block findBTerm core_clk]
set core_net [get_nets [[$core_port getNet] getName]]
foreach pin $macro_clock_pins {
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $core_net]} {
        error "[get_full_name $pin] is not on the core_clk port net"
    }
}

# The macro clock pins leave the net while the register trees are built, and come back on their own branch
foreach pin $macro_clock_pins { disconnect_pin $core_net $pin }

# ZONES
# The two data bank columns split the registers into the west, spine and east zones
set bank_master ""
set bank_area 0
foreach cell $macros {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {$area > $bank_area} {
        set bank_master [$master getName]
        set bank_area $area
    }
}
set bank_centres {}
foreach cell $macros {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $bank_master} { lappend bank_centres [lindex [location_of [lindex [get_pins -of_objects $cell] 0]] 0] }
}
set column_a [tcl::mathfunc::min {*}$bank_centres]
set column_b [tcl::mathfunc::max {*}$bank_centres]
if {$column_b - $column_a < 10.0} { error "the data banks do not form two columns" }

# GROUPS
# The sinks of core_clk hang on the trunk in groups: the registers of each zone, and each
# clock gate with its registers. Every group has an entry buffer on the distribution net.
proc clock_outputs {inst} {
    set found {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} { lappend found $pin }
    }
    return $found
}
proc is_gate {pin} { return [llength [clock_outputs [$pin instance]]] }
set groups [dict create]
set gates 0
foreach pin [get_pins -of_objects $core_net -filter "direction == input"] {
    if {[is_gate $pin]} {
        dict set groups gate[incr gates] [list $pin]
        continue
    }
    set x [lindex [location_of $pin] 0]
    dict lappend groups [expr {$x < $column_a ? "west" : $x < $column_b ? "spine" : "east"}] $pin
}

# TRUNK
# The port feeds a root buffer at the south edge and a distribution buffer between the bank
# columns. Each group entry hangs on whichever of the two is nearer, and the macro branch
# later hangs on the root.
set port_box [$core_port getBBox]
set core_box [$block getCoreArea]
set root_location [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [expr {[um [$core_box yMin]] + 2.0}]]
set centre_location [list [expr {($column_a + $column_b) / 2}] [um [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]]
proc distance {from to} { return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}] }

set entries [dict create]
set centre_loads {}
set root_loads {}
dict for {group pins} $groups {
    set entry [add_buffer $trunk_cell $core_net $pins [centroid $pins] clk_${group}_entry]
    dict set entries $group $entry
    set input [get_pins -of_objects $entry -filter "direction == input"]
    if {[distance [centroid $pins] $centre_location] < [distance [centroid $pins] $root_location]} {
        lappend centre_loads $input
    } else {
        lappend root_loads $input
    }
    puts [format "group %-7s %5d sinks, entry at %.1f %.1f" $group [llength $pins] {*}[centroid $pins]]
}
set centre [add_buffer $trunk_cell $core_net $centre_loads $centre_location clk_centre]
lappend root_loads [get_pins -of_objects $centre -filter "direction == input"]
set root [add_buffer $trunk_cell $core_net $root_loads $root_location clk_root]
set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]

# TREE NETS
# The tree builder works on the listed nets only, so every net behind a clock gate is listed too.
# It looks them up by their database names, given as plain words.
proc clock_nets_below {net} {
    set found [list [[sta::sta_to_db_net $net] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        foreach output [clock_outputs [$pin instance]] {
            set found [concat $found [clock_nets_below [get_nets -of_objects $output]]]
        }
    }
    return $found
}
set tree_nets {}
dict for {group entry} $entries {
    set net [get_nets -of_objects [get_pins -of_objects $entry -filter "direction == output"]]
    if {[string match gate* $group]} {
        set gate [[lindex [get_pins -of_objects $net -filter "direction == input"] 0] instance]
        set net [get_nets -of_objects [clock_outputs $gate]]
    }
    set tree_nets [concat $tree_nets [clock_nets_below $net]]
}
set ring_net [get_nets [[[$block findBTerm ring_clk] getNet] getName]]
set tree_nets [concat $tree_nets [clock_nets_below $ring_net]]
puts "tree nets: [llength $tree_nets]"

# REGISTER TREES
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf [lindex $tree_cells end] -buf_list $tree_cells \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -dont_use_dummy_load

# MACRO BRANCH
# The macro clock pins get a branch of their own from the root. Its trunk runs to the middle of the
# bank columns, splits into a buffer per macro column, and ends in a buffer beside each clock pin.
foreach pin $macro_clock_pins { connect_pin $root_net $pin }
set macro_trunk [add_buffer $trunk_cell $root_net $macro_clock_pins $centre_location clk_macro_trunk]
set macro_net [get_nets -of_objects [get_pins -of_objects $macro_trunk -filter "direction == output"]]
set column_pins [dict create]
foreach pin $macro_clock_pins {
    set x [lindex [location_of $pin] 0]
    dict lappend column_pins [expr {round($x)}] $pin
}
dict for {x pins} $column_pins {
    set column [add_buffer $trunk_cell $macro_net $pins [centroid $pins] clk_macro_column]
    set column_net [get_nets -of_objects [get_pins -of_objects $column -filter "direction == output"]]
    foreach pin $pins {
        add_buffer [lindex $tree_cells 0] $column_net [list $pin] [location_of $pin] clk_macro_leaf
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPEATERS
# The trunk and branch wires run up to 150 um. Left alone, their delay at global route came out
# 100 ps or more off the placement estimate that the balance below rests on.
repair_clock_nets -max_wire_length 40
detailed_placement
estimate_parasitics -placement

# GROUP BALANCE
# Each group's tree is built alone, so the earlier groups get delay buffers ahead of their entry
# until they come within 15 ps of the latest one. A register belongs to the entry that its clock
# path passes. A group under a clock gate can start 500 ps early, so each round adds as many
# buffers as the gap needs at the last round's delay per buffer.
set entry_names [lmap entry [dict values $entries] { get_full_name $entry }]
proc entry_of {pin} {
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set inst [$driver instance]
        if {[get_full_name $inst] in $::entry_names} { return [get_full_name $inst] }
        set pin ""
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} { set pin $input }
        }
        if {$pin eq ""} { return "" }
    }
}
set registers {}
set group_registers [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend registers $pin
    dict lappend group_registers [entry_of $pin] $pin
}
if {[dict exists $group_registers ""]} {
    error "[llength [dict get $group_registers {}]] registers are not below a group entry"
}
set means [dict map {entry pins} $group_registers { mean_arrival $pins max }]
set step 25.0
for {set round 0} {$round < 8} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "group means (ps, slow): [dict map {entry mean} $means { format %.1f $mean }]"
    set added [dict create]
    dict for {entry mean} $means {
        if {$latest - $mean < 15.0} continue
        set count [expr {max(1, round(($latest - $mean) / $step))}]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            set input [get_pins -of_objects [get_cells $entry] -filter "direction == input"]
            add_buffer $delay_cell [get_nets -of_objects $input] $input [location_of $input] clk_delay
        }
        dict set added $entry $count
    }
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement
    set before $means
    set means [dict map {entry pins} $group_registers { mean_arrival $pins max }]
    set delays {}
    dict for {entry count} $added {
        lappend delays [expr {([dict get $means $entry] - [dict get $before $entry]) / $count}]
    }
    set step [expr {max(5.0, [tcl::mathfunc::min {*}$delays])}]
}
if {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]] >= 15.0} {
    puts "group means (ps, slow): [dict map {entry mean} $means { format %.1f $mean }]"
    puts "WARNING: the register groups still spread over 15 ps"
}

# MACRO LEAD
# The branch must arrive at least 45 ps before the registers at the fast corner, so that the macro
# inputs meet their 50 ps hold with few buffers. A strong buffer by the root ahead of every register
# group makes the registers later, and a delay buffer ahead of the macro trunk makes the macros later.
proc macro_lead {side} {
    return [expr {[mean_arrival $::registers $side] - [mean_arrival $::macro_clock_pins $side]}]
}

proc add_delay {cell loads location} {
    set delay [add_buffer $cell [get_nets -of_objects [lindex $loads 0]] $loads $location clk_delay]
    detailed_placement
    estimate_parasitics -placement
    puts [format "macro lead: %.1f ps fast, %.1f ps slow" [macro_lead min] [macro_lead max]]
    return [get_pins -of_objects $delay -filter "direction == input"]
}

set macro_head [get_pins -of_objects $macro_trunk -filter "direction == input"]
set register_head {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {$pin ne $macro_head} { lappend register_head $pin }
}
puts [format "macro lead: %.1f ps fast, %.1f ps slow" [macro_lead min] [macro_lead max]]
for {set round 0} {$round < 8 && [macro_lead min] < 50.0} {incr round} {
    set register_head [add_delay $trunk_cell $register_head $root_location]
}
for {set round 0} {$round < 8 && [macro_lead min] > 65.0} {incr round} {
    set macro_head [add_delay $delay_cell $macro_head [location_of $macro_head]]
}
if {[macro_lead min] < 45.0} {
    error "the macro branch leads the registers by [format %.1f [macro_lead min]] ps at the fast corner, less than 45"
}

set report [open $reports/4_cts_tree.rpt w]
puts $report "group entry, registers, mean arrival (ps, late at the slow corner)"
dict for {entry pins} $group_registers {
    puts $report [format "%-28s %6d %8.1f" $entry [llength $pins] [mean_arrival $pins max]]
}
puts $report [format "macro lead (ps): %.1f fast, %.1f slow" [macro_lead min] [macro_lead max]]
close $report

# TIMING REPAIR
# The SDC is read before the estimates, as in runs 06 and 11. The ECO sessions, which set the
# final timing, read the parasitics first, as sign-off does (runs/08, runs/09).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/4_cts.odb
