# ECO ON THE ROUTED DATABASE, PART 2: ROUTING AGAIN
# Every signal and clock wire is taken away and the detailed router routes the block again on
# its guides: those of the routing stage, and for the nets that part 1 (flow/eco_edit.tcl)
# touched, those of its incremental global routing. Keeping the untouched wires and routing only
# the touched nets failed twice (runs/07): the router ripped up kept nets beside the new cells,
# which have no guides, and left them open.
set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/5_3_eco_edit.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && ![llength [$net getGuides]]} { error "net [$net getName] has $pins pins and no route guide" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$pins > 1} { incr routed }
}
puts "ECO routing: $routed nets"

# The same stop as the routing stage: 20 iterations at most
detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1 -droute_end_iter 20
set violations [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
set report [open $reports/5_3_eco_edit.rpt a]
puts $report "ECO routing: $violations violations, $routed nets routed, $unrouted left without a wire"
close $report
if {$violations > 0} { error "ECO routing leaves $violations violations, see $reports/5_3_eco_route_drc.rpt" }
if {$unrouted > 0} { error "ECO routing leaves $unrouted nets without a wire" }
write_db $results/5_3_eco_route.odb
