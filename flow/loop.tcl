# MATCH LOOP
# The match loop runs from every read port's candidate register through the matcher back to
# each port's match stage in one cycle. Its members are its registers, found by name, and the
# logic on the paths between them.

set loop_register_patterns {
  u_matcher.*
  g_read?*?.u_port.candidate*
  g_read?*?.u_port.match*
  g_read?*?.u_port.waiting*
  g_read?*?.u_port.retry*
  g_read?*?.u_port.replay*
  g_read?*?.u_port.recent*
  g_read?*?.u_port.new_*
  g_read?*?.u_port.held_*
  g_read?*?.u_port.u_match_gate*
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# Registers by name, then every cell that lies on a path from one of them to another
proc loop_members {} {
  set registers {}
  set outputs {}
  set inputs {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_register $inst]} continue
    set name [get_full_name $cell]
    foreach pattern $::loop_register_patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        foreach pin [get_pins -of_objects $cell] {
          set port [get_property $pin lib_pin_name]
          if {$port in {QN Q}} { lappend outputs $pin }
          if {$port in {D ENA}} { lappend inputs $pin }
        }
        break
      }
    }
  }
  if {[llength $registers] < 100} {
    error "the match loop fence found only [llength $registers] registers"
  }
  set forward [dict create]
  foreach cell [get_fanout -from $outputs -only_cells] { dict set forward [get_full_name $cell] 1 }
  set logic {}
  foreach cell [get_fanin -to $inputs -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $forward [get_full_name $cell]] && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
      lappend logic $inst
    }
  }
  return [list $registers [lsort -unique $logic]]
}

# The loop's cells join a group of that name, without a region, so that the picture and the
# run records can find them
proc create_loop_group {} {
  set block [ord::get_db_block]
  lassign [loop_members] registers logic
  set group [odb::dbGroup_create $block match_loop]
  foreach inst [concat $registers $logic] { $group addInst $inst }
  puts "LOOP [llength $registers] registers, [llength $logic] logic cells"
}
