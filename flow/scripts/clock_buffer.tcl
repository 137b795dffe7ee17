# a placed clock buffer on the net input, driving a new clock net
proc clock_buffer {inst_name net_name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
