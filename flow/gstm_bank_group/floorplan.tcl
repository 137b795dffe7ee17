source flow/scripts/open.tcl
read_constraints func
set block [ord::get_db_block]

# outline
# one row height is kept clear at the north and south edges for the pins
# the width gives 54% utilization after scan replacement, and 12 um channels between
# copies whose left edges lie on the top's 0.576 um block grid
set die_width 191.328
set die_height 96.0
set row_height 0.27
set core_bottom [expr {4 * $row_height}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
source $kit/openRoad/make_tracks.tcl
suppress_message PPL 70

# bank macros
# two mirrored columns, each a macro in MY, a logic column and a macro in R0, so that
# every macro's pin edge faces its column. The macros are placed west to east in name order.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -index 0 $macros]
if {[llength $macros] != 4} {
  error "expected four bank macros, found [llength $macros]"
}
set dbu [$block getDbUnitsPerMicron]
set macro_master [[lindex $macros 0 1] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set column_width [expr {($core_width - 4 * $macro_width) / 2}]
set macro_bottom [expr {($die_height - $macro_height) / 2}]
set column_left {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$index * $macro_width + (($index + 1) / 2) * $column_width}]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [lindex $macros $index 0] -location [list $x $macro_bottom] -orientation $orientation
  if {$index % 2 == 0} {
    lappend column_left [expr {$x + $macro_width}]
  }
}

# column pins
# each column takes its copy of every request and drives its responses through pins on
# its north edge (cores 0 to 3) and south edge (cores 4 to 7). The prefetch writer's
# control and low data half enter from the north, its high data half from the south.
# along an edge the pins run west to east by requester, alternating M3 and M5.
proc requester_pins {column requester {data_bits {0 127}}} {
  set pins {}
  if {$requester == 8 && [lindex $data_bits 0] > 0} {
    set control {}
  } else {
    set control [list "${column}_req_valid\[$requester\]" "${column}_req_write\[$requester\]"]
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend control "${column}_req_bank\[[expr {$requester * 4 + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend control "${column}_req_addr\[[expr {$requester * 8 + $bit}]\]"
    }
  }
  set pins $control
  lassign $data_bits low high
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend pins "${column}_req_wdata\[[expr {$requester * 128 + $bit}]\]"
  }
  return $pins
}

proc response_pins {column core} {
  set pins [list "${column}_rsp_valid\[$core\]"]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend pins "${column}_rsp_rdata\[[expr {$core * 128 + $bit}]\]"
  }
  return $pins
}

proc track_position {layer x} {
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$tracks getGridPatternX 0] 0]
  set pitch [lindex [$tracks getGridPatternX 0] 2]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [expr {$origin + round(($x * $dbu - $origin) / double($pitch)) * $pitch}]
  return [expr {$position / double($dbu)}]
}

proc place_edge_pins {pins left right y} {
  set layers {M3 M5}
  set sizes {M3 {0.018 0.2} M5 {0.024 0.2}}
  set step [expr {($right - $left) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set x [track_position $layer [expr {$left + ($index + 0.5) * $step}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [dict get $sizes $layer] -force_to_die_boundary
    incr index
  }
}

foreach column {col0 col1} left $column_left {
  set right [expr {$left + $column_width}]
  set north [requester_pins $column 8 {0 63}]
  set south [requester_pins $column 8 {64 127}]
  foreach core {0 1 2 3} {
    lappend north {*}[requester_pins $column $core] {*}[response_pins $column $core]
    lappend south {*}[requester_pins $column [expr {$core + 4}]] {*}[response_pins $column [expr {$core + 4}]]
  }
  place_edge_pins $north $left $right $die_height
  place_edge_pins $south $left $right 0
}

# shared pins
# clock, reset, test and the grant outputs sit between the columns over the inner macros,
# with the clock at the centre of the south edge
proc place_middle_pins {pins centre y} {
  set pitch 0.96
  set index 0
  foreach pin $pins {
    set x [track_position M5 [expr {$centre + ($index - ([llength $pins] - 1) / 2.0) * $pitch}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
    incr index
  }
}

set centre [expr {$die_width / 2}]
set north_middle {req_hold[0] req_hold[1] req_hold[2] req_hold[3]}
set south_middle {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en scan_mode group_index[0] group_index[1] \
  rst_n clk req_hold[4] req_hold[5] req_hold[6] req_hold[7] req_hold[8] pending_half[0] pending_half[1] \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
place_middle_pins $north_middle $centre $die_height
place_middle_pins $south_middle $centre 0

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins have no place"
}

# taps and rows clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# flow checks
check_macros
check_endpoints

report_design_area
save_checkpoint 2_1_floorplan.odb
