# four chains, two in each column, split at the column's middle row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle_x [expr {[[$block getDieArea] xMax] / 2}]
set middle_y [expr {[[$block getDieArea] yMax] / 2}]
set groups {{} {} {} {}}
foreach inst [scan_flops $block] {
  lassign [inst_centre $inst] x y
  set chain [expr {2 * ($x >= $middle_x) + ($y >= $middle_y)}]
  lset groups $chain [concat [lindex $groups $chain] [list $inst]]
}
for {set chain 0} {$chain < 4} {incr chain} {
  stitch_chain $block "scan_in\[$chain\]" "scan_out\[$chain\]" [serpentine [lindex $groups $chain] 5.0]
}
