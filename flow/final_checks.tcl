read_db $::env(CHECK_DB)
set_thread_count $::env(NUM_CORES)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

package require json::write
json::write indented false

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [json::write array {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {double($value) / $dbu}]
  }]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Scan inputs that a net reaches, through buffers and inverters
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

# AREAS
# Fill is left out of the cell area and of the keep-out distances, because it is
# placed after routing and only closes the rows.
set cell_area 0
set macro_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set netlist_area [odb::dbDoubleProperty_find $block netlist_area_um2]
set netlist_macro_area [odb::dbDoubleProperty_find $block macro_area_um2]
if {$netlist_area eq "NULL" || $netlist_macro_area eq "NULL"} {
  error "$::env(CHECK_DB) has lost the netlist area that the floorplan recorded"
}

# MACROS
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
    name [json::write string [plain_name $inst]] \
    master [json::write string [[$inst getMaster] getName]] \
    box [box_um $box] \
    orient [json::write string [$inst getOrient]] \
    nearest_cell_um [format %.4f [expr {$nearest / $dbu}]]]
}

# PINS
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

# SIGNAL WIRES
# Every signal and clock net is walked shape by shape. A via counts on both of
# its metal layers, so a via up to M8 shows even where no M8 segment follows.
set wire_length [dict create]
set via_count [dict create]
set routed_nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            dict incr via_count [$layer getName]
          }
        } else {
          dict incr wire_length [[$shape cget -layer] getName] [$box getLength]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict incr via_count [$layer getName]
        }
      } else {
        dict incr wire_length [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
}
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set length [expr {[dict exists $wire_length $name] ? [dict get $wire_length $name] : 0}]
  set vias [expr {[dict exists $via_count $name] ? [dict get $via_count $name] : 0}]
  lappend signal_layers $name [json::write object \
    wire_um [format %.1f [expr {double($length) / $dbu}]] \
    vias $vias]
}

# SCAN CHAINS
# Chains are traced in the netlist and compared with the scan stage's list,
# which the shift simulation takes its lengths from.
set listed [dict create]
set chain_file [open $::env(CHAIN_LIST)]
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
    lappend names [plain_name $flop]
    if {[llength $names] > $instance_count} {
      error "scan chain $chain loops"
    }
    set next [chain_successors [[$flop findITerm QN] getNet]]
  }
  set ends_on_port [expr {[llength $next] == 1 && [[lindex $next 0 1] getName] eq "scan_out\[$chain\]"}]
  set in_list [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
  lappend chains [json::write object \
    index $chain \
    clock [json::write string [expr {$chain < 7 ? "core_clk" : "ring_clk"}]] \
    ends_on_port [expr {$ends_on_port ? "true" : "false"}] \
    listed [expr {$names eq $in_list ? "true" : "false"}] \
    flops [json::write array {*}[lmap name $names {json::write string $name}]]]
}

set flops {}
foreach pin [get_pins */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
  lappend flops [json::write object \
    name [json::write string [plain_name $inst]] \
    master [json::write string $master] \
    clock [json::write string [join [lmap clock [get_property $pin clocks] {get_name $clock}] " "]]]
}

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report [json::write object \
  design [json::write string [$block getName]] \
  stage [json::write string [file rootname [file tail $::env(CHECK_DB)]]] \
  die [box_um [$block getDieArea]] \
  core [box_um [$block getCoreArea]] \
  area_um2 [json::write object \
    netlist [format %.4f [$netlist_area getValue]] \
    macros [format %.4f [$netlist_macro_area getValue]] \
    placed_cells [format %.4f [expr {$cell_area / $dbu / $dbu}]] \
    placed_macros [format %.4f [expr {$macro_area / $dbu / $dbu}]]] \
  macros [json::write array {*}$macros] \
  pins [json::write array {*}$pins] \
  routing [json::write object \
    min_layer [json::write string $::env(MIN_ROUTING_LAYER)] \
    max_layer [json::write string $::env(MAX_ROUTING_LAYER)] \
    routed_nets $routed_nets \
    signal_layers [json::write object {*}$signal_layers]] \
  scan [json::write object \
    flops [json::write array {*}$flops] \
    chains [json::write array {*}$chains]]]
close $report
puts "FINAL CHECKS report in $::env(CHECK_REPORT): [llength $cells] cells, [llength $macros] macros,\
  [llength $pins] pin shapes, $routed_nets routed nets"
