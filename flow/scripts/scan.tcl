set checkpoint 2_1_floorplan.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# every plain flop becomes the scan flop of the same drive and Vt, with its scan enable
# connected; the reset synchronizers have no scan twin and stay. Chains are stitched
# by location after global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

report_design_area
save_checkpoint 2_2_scan.odb
