# ECO ON THE ROUTED DATABASE, PART 2: THE SWAPS
# Makes the threshold swaps that part 1 (flow/eco.tcl) chose, on a fresh copy of the routed
# database, with the global router closed. Each swap keeps the cell's place, width and pins,
# and the stage confirms that every wire is still there.
set results $::env(RESULTS_DIR)
# The routed database: the routing stage's, or the ECO's own routing when it has one
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $results/$input.odb
set db [ord::get_db]
set block [ord::get_db_block]

# A wire's print: the size of its data and the number of its instructions
proc wire_print {wire} { return "[$wire length] [$wire count]" }
set wired [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wired [$net getName] [wire_print [$net getWire]] }
}

set list [open $results/5_3_eco_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the swap list names $name, which is not in the database" }
    set master [$inst getMaster]
    if {[$master getName] ne $from} { error "$name is [$master getName], not $from as the swap list says" }
    set new [$db findMaster $to]
    if {$new eq "NULL"} { error "no master $to" }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
        error "$from and $to differ in size"
    }
    foreach mterm [$master getMTerms] {
        if {[$new findMTerm [$mterm getName]] eq "NULL"} { error "$to has no pin [$mterm getName]" }
    }
    set location [$inst getLocation]
    if {![$inst swapMaster $new]} { error "the swap of $name to $to failed" }
    if {[$inst getLocation] ne $location} { error "the swap moved $name" }
    incr count
}
close $list

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $wired $name]} continue
    if {[$net getWire] eq "NULL" || [wire_print [$net getWire]] ne [dict get $wired $name]} {
        error "the swaps changed the wires of $name"
    }
}
set report [open $results/reports/5_3_eco.rpt a]
puts $report "threshold swaps made on the routed database: $count; the wires of all [dict size $wired] routed nets are unchanged"
close $report
write_db $results/5_3_eco.odb
