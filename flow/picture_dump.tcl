read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# A database without the loop group gets one from the netlist, which needs the libraries
if {[info exists ::env(PICTURE_LIBS)] && [$block findGroup match_loop] eq "NULL"} {
  foreach lib $::env(PICTURE_LIBS) { read_liberty $lib }
  read_sdc $::env(PICTURE_SDC)
  source [file join [file dirname [info script]] loop.tcl]
  create_loop_group
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc box_json {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

# MACROS AND CELLS
set macros {}
set cells {}
set members {}
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set name [string map {\\ ""} [$inst getName]]
    lappend macros "{\"name\": \"$name\", \"master\": \"[$master getName]\", \"box\": [box_json $box]}"
    if {[$master getName] eq "fakeram7_64x256"} {
      lappend columns [list [$box xMin] [$box xMax]]
    }
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set group [$inst getGroup]
  set member [expr {$group ne "NULL" && [$group getName] eq "match_loop"}]
  if {$member} { lappend members $inst }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend cells "\[$x, $y, $member\]"
}
if {[llength $columns] == 0 || [llength $cells] == 0} {
  error "no banks or no standard cells in $::env(PICTURE_DB)"
}

# ZONES FROM THE BANK COLUMNS
# Banks overlapping the westmost bank in x form column A, and the rest form column B
set columns [lsort -integer -index 0 $columns]
set a_left [lindex $columns 0 0]
set a_right [lindex $columns 0 1]
set b_left ""
set b_right ""
foreach column $columns {
  lassign $column left right
  if {$left < $a_right} {
    set a_right [expr {max($a_right, $right)}]
  } else {
    set b_left [expr {$b_left eq "" ? $left : min($b_left, $left)}]
    set b_right [expr {$b_right eq "" ? $right : max($b_right, $right)}]
  }
}
if {$b_left eq ""} {
  error "only one bank column found"
}
set core [$block getCoreArea]
set zones [list \
  "{\"name\": \"west\", \"x\": \[[um [$core xMin]], [um $a_left]\]}" \
  "{\"name\": \"column A\", \"x\": \[[um $a_left], [um $a_right]\]}" \
  "{\"name\": \"spine\", \"x\": \[[um $a_right], [um $b_left]\]}" \
  "{\"name\": \"column B\", \"x\": \[[um $b_left], [um $b_right]\]}" \
  "{\"name\": \"east\", \"x\": \[[um $b_right], [um [$core xMax]]\]}"]

# MATCH LOOP REGION
set region_boxes {}
set region [$block findRegion match_loop]
if {$region ne "NULL"} {
  foreach box [$region getBoundaries] { lappend region_boxes [box_json $box] }
}

# MATCH LOOP NETS
# Clock nets and the scan enable tree reach every register, so they are left out of the
# longest-net search.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set member_set [dict create]
foreach inst $members { dict set member_set [$inst getId] 1 }
set loop_box "null"
set internal {"" 0}
set touching {"" 0}
if {[llength $members] > 0} {
  set xs {}
  set ys {}
  set nets [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  set loop_box "\[[um [tcl::mathfunc::min {*}$xs]], [um [tcl::mathfunc::min {*}$ys]],\
    [um [tcl::mathfunc::max {*}$xs]], [um [tcl::mathfunc::max {*}$ys]]\]"

  dict for {name net} $nets {
    set inside [expr {[llength [$net getBTerms]] == 0}]
    set skip 0
    set px {}
    set py {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "SE"} {
        set skip 1
        break
      }
      if {![dict exists $member_set [[$iterm getInst] getId]]} { set inside 0 }
      lassign [pin_xy $iterm] x y
      lappend px $x
      lappend py $y
    }
    if {$skip || [llength $px] < 2} continue
    set length [expr {[tcl::mathfunc::max {*}$px] - [tcl::mathfunc::min {*}$px] \
      + [tcl::mathfunc::max {*}$py] - [tcl::mathfunc::min {*}$py]}]
    if {$length > [lindex $touching 1]} { set touching [list $name $length] }
    if {$inside && $length > [lindex $internal 1]} { set internal [list $name $length] }
  }
}

proc net_json {net} {
  lassign $net name length
  if {$name eq ""} { return "null" }
  return "{\"name\": \"[string map {\\ "" \" \\\"} $name]\", \"length\": [um $length]}"
}

# JSON
set out [open $::env(PICTURE_JSON) w]
puts $out "{"
puts $out "\"design\": \"[$block getName]\","
puts $out "\"die\": [box_json [$block getDieArea]],"
puts $out "\"core\": [box_json $core],"
puts $out "\"zones\": \[[join $zones {, }]\],"
puts $out "\"macros\": \[\n[join $macros ",\n"]\n\],"
puts $out "\"region\": \[[join $region_boxes {, }]\],"
puts $out "\"loop\": {\"cells\": [llength $members], \"box\": $loop_box,\
  \"longest_internal_net\": [net_json $internal], \"longest_touching_net\": [net_json $touching]},"
puts $out "\"cells\": \[\n[join $cells ",\n"]\n\]"
puts $out "}"
close $out
puts [format "PICTURE %d macros, %d cells, %d in the match loop" \
  [llength $macros] [llength $cells] [llength $members]]
if {[llength $members] > 0} {
  puts "PICTURE match loop box $loop_box um"
  puts "PICTURE longest net among members only [net_json $internal]"
  puts "PICTURE longest net with a member pin [net_json $touching]"
}
