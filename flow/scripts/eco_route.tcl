set checkpoint 5_3_eco_edited.odb
source flow/scripts/open.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# routing and antennas
# Each repair round moves wires, so the router runs again after it. The router's first pass
# routes the nets that lost their wires, and its later passes revisit the regions with
# markers, the route stage's own among them; ECO_ROUTE_PASSES sets fewer than ten, for a top
# whose route stage left markers over the whole die. The last pass is numbered -droute_end_iter.
set passes 10
if {[info exists ::env(ECO_ROUTE_PASSES)]} {
  set passes $::env(ECO_ROUTE_PASSES)
}
for {set round 0} {$round < 2} {incr round} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter [expr {$passes - 1}] \
    -drc_report_iter_step 1
  set violations [check_antennas -report_file $reports/eco_antennas.rpt]
  if {$violations == 0 || $round == 1} break
  repair_antennas -iterations 5
}
if {$violations > 0} {
  puts "$violations nets still break the antenna rules"
}

save_checkpoint 5_3_eco.odb
