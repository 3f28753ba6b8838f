read_db $::env(RESULTS_DIR)/3_1_scan.odb
set_thread_count $::env(NUM_CORES)

# CORNERS AND CONSTRAINTS
# Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set dont_use {}
set list_file [open $::env(DONT_USE_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend dont_use {*}$line
  }
}
close $list_file
if {[llength $dont_use] == 0} {
  error "empty do-not-use list $::env(DONT_USE_LIST)"
}
set_dont_use [get_lib_cells -quiet $dont_use]

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

# GLOBAL PLACEMENT
# Ports get BUFx2 buffers. Left to itself the tool picks a hold buffer.
# Placement is timing-driven with twice the stock share of weighted nets, to
# keep the one-cycle match loop short. Routability mode made both the timing
# and the congestion estimate worse here.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -timing_driven_nets_percentage 20 -timing_driven_net_weight_max 5 \
  -density $::env(PLACE_DENSITY)

# TIE CELLS AND REPAIR
# Each load gets a tie cell of its own beside it, then long wires, slew and
# fanout (scan_en reaches every flop) are repaired with placed parasitics.
foreach master [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match TIE* $name]} continue
  set name
}]] {
  set lib_cell [lindex [get_lib_cells $master] 0]
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$master/$port
}
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
set core [$block getCoreArea]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu [$block getDbUnitsPerMicron]
set area_file [open $reports/3_place_area.rpt w]
foreach output [list stdout $area_file] {
  puts $output "AREA core [format %.1f [expr {$core_area / $dbu / $dbu}]] um2,\
    cells and taps [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2,\
    macros [format %.1f [expr {$macro_area / $dbu / $dbu}]] um2,\
    utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] %"
}
close $area_file
report_wns -max > $reports/3_place_timing.rpt
report_tns -max >> $reports/3_place_timing.rpt
report_wns -min >> $reports/3_place_timing.rpt
report_tns -min >> $reports/3_place_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/3_place_timing.rpt
check_setup -verbose >> $reports/3_place_timing.rpt

# Worst setup path of each class at the slow corner
set banks [get_cells -filter "ref_name == fakeram7_64x256" *]
set directories [get_cells -filter "ref_name == fakeregfile_128x64" *]
file delete $reports/3_place_paths.rpt
foreach {class from to} [list \
  "bank to register" $banks {} \
  "register to bank" {} $banks \
  "directory to register" $directories {} \
  "register to directory" {} $directories \
  "input to register" [all_inputs] {} \
  "register to output" {} [all_outputs]] {
  set args {}
  if {$from ne ""} {
    lappend args -from $from
  }
  if {$to ne ""} {
    lappend args -to $to
  }
  set path_file [open $reports/3_place_paths.rpt a]
  puts $path_file "PATH CLASS $class"
  close $path_file
  report_checks -path_delay max -corner slow {*}$args -digits 1 -format end >> $reports/3_place_paths.rpt
}
puts "TIMING slow corner setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# FLOORPLAN CHECK REPORT
# The placed outline, macros, pins, routing layers and scan chains go to a
# JSON file for the project's floorplan and scan check. Chains are traced in
# the netlist, through any buffers, and must match the scan stage's list.
package require json::write
json::write indented false

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [json::write array {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {double($value) / $dbu}]
  }]]
}

proc chain_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set listed [dict create]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign [split $line "\t"] chain position clock name
  dict lappend listed $chain $name
}
close $chain_file

set chains {}
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < 8} {incr chain} {
  set names {}
  set next [chain_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
    set flop [lindex $next 0 1]
    lappend names [string map {\\ ""} [$flop getName]]
    if {[llength $names] > $instance_count} {
      error "scan chain $chain loops"
    }
    set next [chain_successors [[$flop findITerm QN] getNet]]
  }
  if {[llength $next] != 1 || [[lindex $next 0 1] getName] ne "scan_out\[$chain\]"} {
    error "scan chain $chain does not end alone on scan_out\[$chain\]"
  }
  if {$names ne [dict get $listed $chain]} {
    error "scan chain $chain in the netlist differs from scan_chains.txt"
  }
  lappend chains [json::write object \
    index $chain \
    clock [json::write string [expr {$chain < 7 ? "core_clk" : "ring_clk"}]] \
    flops [json::write array {*}[lmap name $names {json::write string $name}]]]
}

set flops {}
foreach pin [get_pins */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
  lappend flops [json::write object \
    name [json::write string [string map {\\ ""} [$inst getName]]] \
    master [json::write string $master] \
    clock [json::write string [join [lmap clock [get_property $pin clocks] {get_name $clock}] " "]]]
}

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set nearest ""
  foreach cell $cells {
    lassign $cell left bottom right top
    set dx [tcl::mathfunc::max 0 [expr {[$box xMin] - $right}] [expr {$left - [$box xMax]}]]
    set dy [tcl::mathfunc::max 0 [expr {[$box yMin] - $top}] [expr {$bottom - [$box yMax]}]]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend macros [json::write object \
    name [json::write string [string map {\\ ""} [$inst getName]]] \
    master [json::write string [[$inst getMaster] getName]] \
    box [box_um $box] \
    orient [json::write string [$inst getOrient]] \
    nearest_cell_um [format %.4f [expr {$nearest / $dbu}]]]
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [json::write object \
        name [json::write string [$bterm getName]] \
        layer [json::write string [[$box getTechLayer] getName]] \
        box [box_um $box]]
    }
  }
}

set report [open $reports/floorplan_check.json w]
puts $report [json::write object \
  die [box_um [$block getDieArea]] \
  core [box_um [$block getCoreArea]] \
  area_um2 [json::write object \
    netlist [format %.4f [[odb::dbDoubleProperty_find $block netlist_area_um2] getValue]] \
    macros [format %.4f [[odb::dbDoubleProperty_find $block macro_area_um2] getValue]]] \
  macros [json::write array {*}$macros] \
  pins [json::write array {*}$pins] \
  routing [json::write object \
    min_layer [json::write string $::env(MIN_ROUTING_LAYER)] \
    max_layer [json::write string $::env(MAX_ROUTING_LAYER)]] \
  scan [json::write object \
    flops [json::write array {*}$flops] \
    chains [json::write array {*}$chains]]]
close $report

# PICTURE AND CONGESTION
# save_image and the RUDY map need the GUI, so a second session draws the
# layout offscreen and dumps the congestion estimate of every bin.
set picture $reports/3_place.png
set congestion $reports/3_place_rudy.png
set bins $reports/3_place_rudy.csv
file delete $picture $congestion $bins
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set script [open $reports/3_place_picture.tcl w]
puts $script "read_db $::env(RESULTS_DIR)/3_place.odb"
puts $script {gui::set_display_controls "Layers/*" visible false}
puts $script {gui::set_display_controls "Nets/*" visible false}
puts $script "save_image -width 1200 -area {$area} $picture"
puts $script "gui::dump_heatmap RUDY $bins"
puts $script {gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true}
puts $script "save_image -width 1200 -area {$area} $congestion"
close $script
exec env QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $reports/3_place_picture.tcl >@ stdout 2>@ stderr
foreach file [list $picture $congestion $bins] {
  if {![file exists $file]} {
    error "no $file from the picture session"
  }
}

set csv [open $bins]
gets $csv
set count 0
set over 0
set worst 0.0
while {[gets $csv line] >= 0} {
  set value [lindex [split $line ,] 4]
  incr count
  if {$value > 100} {
    incr over
  }
  set worst [expr {max($worst, $value)}]
}
close $csv
if {$count == 0} {
  error "empty RUDY map $bins"
}
set summary "CONGESTION RUDY over $count bins: worst [format %.0f $worst] %,\
  [format %.2f [expr {100.0 * $over / $count}]] % of bins above 100 %"
puts $summary
set report [open $reports/3_place_congestion.rpt w]
puts $report $summary
close $report
