# NETLIST AND LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design erica_pb
set_thread_count $::env(NUM_CORES)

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN NETLIST AREA
# The outline is sized for the netlist after scan insertion, so every flop
# counts with the area of its scan twin.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_area [expr {[$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx$drive$suffix]
    if {$master eq "NULL"} {
      error "no scan twin for [$inst getName]"
    }
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}

# OUTLINE
# The core was fixed at RTL freeze from the scan netlist and macros at 56% utilization, height
# 1.3 times width: 3,023 sites by 786 rows (163.242 x 212.220 um). The utilization that the
# netlist gives now is only reported.
set utilization 0.56
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {3023 * $site_width}]
set core_height [expr {786 * $row_height}]

# The die edge stands 20 sites and 5 rows off the core, room for the pins.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {5 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set netlist_um2 [expr {double($cell_area) / $dbu / $dbu}]
set macro_um2 [expr {double($macro_area) / $dbu / $dbu}]
set core_um2 [expr {double($core_width) * $core_height / $dbu / $dbu}]
set frozen_core_um2 [expr {($netlist_um2 + $macro_um2) / $utilization}]
puts "OUTLINE scan netlist [format %.1f $netlist_um2] um2, macros [format %.1f $macro_um2] um2"
puts "OUTLINE core [um $core_width] x [um $core_height] um, [format %.1f $core_um2] um2,\
  aspect [format %.4f [expr {double($core_height) / $core_width}]],\
  utilization [format %.4f [expr {($netlist_um2 + $macro_um2) / $core_um2}]]"
puts "OUTLINE die [um $die_width] x [um $die_height] um"
puts "OUTLINE the netlist alone at [format %.2f $utilization] would take [format %.1f $frozen_core_um2] um2"

initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] \
    [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The scan netlist area stays with the database for the floorplan check.
odb::dbDoubleProperty_create $block netlist_area_um2 $netlist_um2
odb::dbDoubleProperty_create $block macro_area_um2 $macro_um2

set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# MACRO INVENTORY
# Bank and directory copy numbers come from the index in each instance path,
# for example gen_bank[5].u_bank.u_ram is data bank 5.
proc path_index {name} {
  set name [string map {\\ ""} $name]
  set indices [regexp -all -inline -- {\[(\d+)\]} $name]
  if {[llength $indices] == 0} {
    set indices [regexp -all -inline -- {[A-Za-z_](\d+)(?:[./]|$)} $name]
  }
  if {[llength $indices] != 2} {
    error "cannot read one index from macro instance $name"
  }
  return [lindex $indices 1]
}

set banks [dict create]
set directories [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      dict set banks [path_index [$inst getName]] $inst
    }
    fakeregfile_128x64 {
      dict set directories [path_index [$inst getName]] $inst
    }
    default {
      if {[[$inst getMaster] isBlock]} {
        error "unexpected macro [$inst getName]"
      }
    }
  }
}
set bank_count [dict size $banks]
for {set index 0} {$index < $bank_count} {incr index} {
  if {![dict exists $banks $index]} {
    error "data banks are not numbered 0 to [expr {$bank_count - 1}]: [dict keys $banks]"
  }
}
if {[lsort -integer [dict keys $directories]] ne {0 1 2 3}} {
  error "directory copies are not numbered 0 to 3: [dict keys $directories]"
}

# ZONES
# West control, bank column A, spine, bank column B and east output, from
# west to east. What the two columns leave is shared out as in the plan's
# first estimate (40, 35 and 26 um).
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set directory_master [[dict get $directories 0] getMaster]
set free_width [expr {$core_width - 2 * $bank_width}]
set west_width [expr {$free_width * 40 / 101 / $site_width * $site_width}]
set spine_width [expr {$free_width * 35 / 101 / $site_width * $site_width}]
set east_width [expr {$free_width - $west_width - $spine_width}]
set column_a_left [expr {$core_left + $west_width}]
set column_b_left [expr {$column_a_left + $bank_width + $spine_width}]
puts "ZONES west [um $west_width], column A [um $bank_width], spine [um $spine_width],\
  column B [um $bank_width], east [um $east_width] um"

# BANK COLUMNS
# Columns stand flush with the north edge and leave the south for the clock
# entry and the ring node. Column A is mirrored so that both pin edges face
# the spine, and bank b sits level with bank b + 4.
set column_a_banks [expr {($bank_count + 1) / 2}]
set column_height [expr {$column_a_banks * $bank_height + ($column_a_banks - 1) * 4 * $row_height}]
set south_space [expr {$core_height - $column_height}]
puts "ZONES bank column [um $column_height] um tall, [um $south_space] um left at the south"
if {$south_space < 10 * $dbu} {
  error "bank columns leave only [um $south_space] um at the south"
}

# Each bank's lowest output pin (rd_out[0]) lies 48 nm above its bottom edge, and its M4 wire
# broke the spacing rule to the abutting bank below in run 05. The banks of a column stand 1.08 um
# apart, which no row reaches, so the wires leave their pins freely.
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set bank_gap [expr {4 * $row_height}]
dict for {index inst} $banks {
  set row [expr {$index % $column_a_banks}]
  set y [expr {($core_top - ($row + 1) * $bank_height - $row * $bank_gap) / $track_pitch * $track_pitch}]
  if {$index < $column_a_banks} {
    place_macro -macro_name [$inst getName] -location [list [um $column_a_left] [um $y]] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [um $column_b_left] [um $y]] -orientation R0
  }
}

# DIRECTORY COPIES
# Copies stand in a column flush with the west edge, mirrored so that their
# pins face east, and copy N is level with data bank N. An abutting column in
# the middle of the zone placed the read ports no closer and lost 200 ps.
set directory_height [$directory_master getHeight]
dict for {index inst} $directories {
  set bank_box [[dict get $banks $index] getBBox]
  set y [expr {([$bank_box yMin] + [$bank_box yMax] - $directory_height) / 2 / $track_pitch * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list [um $core_left] [um $y]] -orientation MY
}

foreach inst [concat [dict values $banks] [dict values $directories]] {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < $core_bottom || [$box yMax] > $core_top} {
    error "macro [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
  puts "MACRO [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
}

# KEEP-OUTS
# Rows stop 1.08 um short of every macro. Beside each pin edge a further
# strip is kept free in global placement, so the 0.048 um pin pitch can
# escape, and legalization and hold repair may still use it.
set halo_x [expr {20 * $site_width}]
set halo_y [expr {4 * $row_height}]
set pin_strip [expr {4 * $dbu}]
set column_a_pins [expr {$column_a_left + $bank_width + $halo_x}]
set column_b_pins [expr {$column_b_left - $halo_x}]
set directory_pins [expr {$core_left + [$directory_master getWidth] + $halo_x}]
set column_bottom [expr {$core_top - $column_height}]
create_blockage -soft -region [list [um $column_a_pins] [um $column_bottom] \
  [um [expr {$column_a_pins + $pin_strip}]] [um $core_top]]
create_blockage -soft -region [list [um [expr {$column_b_pins - $pin_strip}]] [um $column_bottom] \
  [um $column_b_pins] [um $core_top]]
dict for {index inst} $directories {
  set box [$inst getBBox]
  create_blockage -soft -region [list [um $directory_pins] [um [$box yMin]] \
    [um [expr {$directory_pins + $pin_strip}]] [um [$box yMax]]]
}

# TAPS
# Rows shorter than 14 um would get no tap, so none are kept.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [um $halo_x] \
  -halo_width_y [um $halo_y] \
  -row_min_width 14

report_design_area
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
