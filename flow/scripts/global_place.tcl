set checkpoint 2_3_pdn.odb
source flow/scripts/open.tcl
read_constraints func
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# at the top the congestion lies in the transport over the partitions, which inflating the
# band cells cannot relieve, so the routability mode is left to the partition
set routability -routability_driven
if {[info exists ::env(PLACE_ROUTABILITY)] && !$::env(PLACE_ROUTABILITY)} {
  set routability {}
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# scan chains by location
source flow/scripts/stitch.tcl
source flow/$level/chains.tcl
check_endpoints

save_checkpoint 3_1_global.odb
