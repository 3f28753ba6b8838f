read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Port bits in index order, for example ports rd0_resp_cell gives
# rd0_resp_cell[0] to rd0_resp_cell[247].
proc ports {args} {
  set names {}
  foreach base $args {
    set bits [lmap bterm [[ord::get_db_block] getBTerms] {
      if {![regexp {^(\w+)(\[\d+\])?$} [$bterm getName] -> stem] || $stem ne $base} continue
      $bterm getName
    }]
    if {[llength $bits] == 0} {
      error "no port named $base"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# ZONES FROM THE MACROS
set bank_left {}
set bank_right {}
set bank_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend bank_left [[$inst getBBox] xMin]
    lappend bank_right [[$inst getBBox] xMax]
    lappend bank_bottom [[$inst getBBox] yMin]
  }
}
set column_a_left [tcl::mathfunc::min {*}$bank_left]
set column_a_right [tcl::mathfunc::min {*}$bank_right]
set column_b_left [tcl::mathfunc::max {*}$bank_left]
set column_b_right [tcl::mathfunc::max {*}$bank_right]
set column_bottom [tcl::mathfunc::min {*}$bank_bottom]
set west_center [expr {([$core xMin] + $column_a_left) / 2}]
set spine_center [expr {($column_a_right + $column_b_left) / 2}]
set east_center [expr {($column_b_right + [$core xMax]) / 2}]

# PIN PLACEMENT
# Pins go on tracks of their layer, at even spacing along an edge span. West
# and east pins alternate between M4 and M6, so neighbours on one layer stand
# two steps apart. Every pin reaches 0.4 um into the die.
set pin_order {}
set edge_count [dict create west 0 east 0 south 0]
set pin_length [expr {2 * $dbu / 5}]

proc place_edge {edge names layers first last} {
  upvar pin_order pin_order
  upvar edge_count edge_count
  upvar pin_length pin_length
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set position [expr {round($first + $index * $step)}]
    if {$edge in {west east}} {
      set origin [lindex [$grid getGridY] 0]
      set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
      set y [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
      set x [expr {$edge eq "west" ? [$die xMin] + $pin_length / 2 : [$die xMax] - $pin_length / 2}]
      set size [list [um $pin_length] [um [$layer getWidth]]]
    } else {
      set origin [lindex [$grid getGridX] 0]
      set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
      set x [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
      set y [expr {[$die yMin] + $pin_length / 2}]
      set size [list [um [$layer getWidth]] [um $pin_length]]
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list [um $x] [um $y]] -pin_size $size
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pin_order [list $edge [dict get $edge_count $edge] [$layer getName] $name \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict incr edge_count $edge
  }
}

# EAST EDGE
# Read data in port order, port 0 northmost, bits ascending north to south.
set east {}
foreach port {0 1 2 3} {
  lappend east {*}[ports rd${port}_resp_valid rd${port}_resp_error rd${port}_resp_cell]
}
place_edge east $east {M4 M6} [expr {[$core yMax] - $dbu}] [expr {[$core yMin] + $dbu}]

# WEST EDGE
# The write port is spread over the height of the bank columns, and read
# request N sits within it level with directory copy N, whose instance path
# carries N.
set copy_center [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> copy
    set box [$inst getBBox]
    dict set copy_center $copy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set write [ports wr_valid wr_ready wr_fanout wr_cell wr_resp_valid wr_resp_handle]
set west_top [expr {[$core yMax] - $dbu}]
set step [expr {double($west_top - $column_bottom) / ([llength $write] + 40 - 1)}]
set west {}
set taken 0
foreach port {0 1 2 3} {
  set request [ports rd${port}_req_valid rd${port}_req_ready rd${port}_req_handle]
  set start [expr {round(($west_top - [dict get $copy_center $port]) / $step) - [llength $request] / 2}]
  set count [expr {$start - [llength $west]}]
  if {$count < 0} {
    error "read request $port does not fit level with its directory copy"
  }
  lappend west {*}[lrange $write $taken [expr {$taken + $count - 1}]]
  incr taken $count
  lappend west {*}$request
}
lappend west {*}[lrange $write $taken end]
place_edge west $west {M4 M6} $west_top $column_bottom

# SOUTH EDGE
# The ring node sits at the south end of the west zone, the core clock enters
# below the spine, where the macro branch splits, and scan sits to the east.
set pin_step [expr {10 * [[$tech findLayer M5] getPitch]}]
proc centered {names center step} {
  set half [expr {([llength $names] - 1) * $step / 2}]
  return [list [expr {$center - $half}] [expr {$center + $half}]]
}
set ring [ports ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data]
place_edge south $ring M5 {*}[centered $ring $west_center $pin_step]
set clocks [ports core_rst_n core_clk]
place_edge south $clocks M5 {*}[centered $clocks $spine_center $pin_step]
set scan [ports scan_en scan_in scan_out]
place_edge south $scan M5 {*}[centered $scan $east_center $pin_step]

# CHECK AND RECORD
set placed [lsort [lmap entry $pin_order {lindex $entry 3}]]
set all [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$placed ne $all} {
  error "ports placed [llength $placed] of [llength $all]"
}
set order_file [open $::env(RESULTS_DIR)/pin_order.txt w]
puts $order_file "# edge order layer port x_um y_um (order runs north to south, and west to east on the south edge)"
foreach entry $pin_order {
  puts $order_file [join $entry "\t"]
}
close $order_file
puts "PINS west [llength $west], east [llength $east], south [expr {[llength $ring] + [llength $clocks] + [llength $scan]}]"

write_db $::env(RESULTS_DIR)/2_2_pins.odb
