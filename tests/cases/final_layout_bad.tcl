read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc pin_box {name} {
  return [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
}

proc move_pin {name box} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set layer [[pin_box $name] getTechLayer]
  odb::dbBox_destroy [pin_box $name]
  odb::dbBox_create $bpin $layer {*}$box
}

# READ DATA OUT OF PORT ORDER
set first [pin_box "rd0_resp_cell\[0\]"]
set last [pin_box "rd3_resp_cell\[0\]"]
set first_box [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
set last_box [list [$last xMin] [$last yMin] [$last xMax] [$last yMax]]
move_pin "rd0_resp_cell\[0\]" $last_box
move_pin "rd3_resp_cell\[0\]" $first_box

# WRITE PORT PIN ON THE EAST EDGE
set die [$block getDieArea]
set west [pin_box wr_valid]
set width [expr {[$west xMax] - [$west xMin]}]
move_pin wr_valid [list [expr {[$die xMax] - $width}] [$west yMin] [$die xMax] [$west yMax]]

# BANK OF COLUMN A TURNED TO FACE WEST
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    break
  }
}

# SIGNAL WIRE UP TO M8
set net [[$block findBTerm wr_ready] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {[$die xMin] + 10000}] [expr {[$die yMin] + 10000}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {[$die xMin] + 40000}] [expr {[$die yMin] + 10000}]
$encoder end

# SPECIAL WIRE ON M9 FOR A SIGNAL NET
set net [[$block findBTerm wr_resp_valid] getNet]
set special [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $special [$tech findLayer M9] [expr {[$die xMin] + 10000}] [expr {[$die yMin] + 20000}] \
  [expr {[$die xMin] + 40000}] [expr {[$die yMin] + 20400}] NONE

# SECOND FLOP OF CHAIN 3 TAKEN OUT OF THE CHAIN
# Its scan input is tied to its own output, and the third flop takes the first one's.
set chain_file [open $::env(CHAIN_LIST)]
set chain_three {}
foreach line [split [read $chain_file] "\n"] {
  lassign [split $line "\t"] chain position clock name
  if {$chain eq "3"} {
    lappend chain_three $name
  }
}
close $chain_file
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {$plain eq [lindex $chain_three 1]} {
    set second_flop $inst
  } elseif {$plain eq [lindex $chain_three 2]} {
    set third_flop $inst
  }
}
set first_output [[$second_flop findITerm SI] getNet]
[$second_flop findITerm SI] disconnect
[$third_flop findITerm SI] disconnect
[$second_flop findITerm SI] connect [[$second_flop findITerm QN] getNet]
[$third_flop findITerm SI] connect $first_output

write_db $::env(BAD_DB)
