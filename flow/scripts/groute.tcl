set checkpoint 3_place.odb
source flow/scripts/open.tcl
read_constraints func
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/groute_endpoints.rpt

save_checkpoint 5_1_grt.odb
