read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc pin_box {name} {
  return [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
}

proc move_pin {name box} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set layer [[pin_box $name] getTechLayer]
  odb::dbBox_destroy [pin_box $name]
  odb::dbBox_create $bpin $layer {*}$box
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# READ DATA OF PORTS 0 AND 3 SWAPPED
set first [corners [pin_box "rd0_resp_cell\[0\]"]]
set last [corners [pin_box "rd3_resp_cell\[0\]"]]
move_pin "rd0_resp_cell\[0\]" $last
move_pin "rd3_resp_cell\[0\]" $first

# WRITE PORT PIN ON THE EAST EDGE
set die [$block getDieArea]
set west [pin_box wr_valid]
set width [expr {[$west xMax] - [$west xMin]}]
move_pin wr_valid [list [expr {[$die xMax] - $width}] [$west yMin] [$die xMax] [$west yMax]]

write_db $::env(BAD_DB)
