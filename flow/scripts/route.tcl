set checkpoint 5_1_grt.odb
source flow/scripts/open.tcl
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# a level's own repair on the global routes, before they are detailed
if {[file exists flow/$level/repair_groute.tcl]} {
  source flow/$level/repair_groute.tcl
}

# detailed routing on the global route's guides
# The router's later passes only revisit the regions with markers left, and on the partition
# each of its first passes took 10 to 26 minutes, so the run stops after 20 passes with
# whatever markers remain; the final stage and sign-off then count them. ROUTE_PASSES sets
# fewer, for a first pass that must end in time: the top's first pass alone takes an hour.
# The router's last pass is numbered -droute_end_iter, counting from 0.
proc route_detailed {name} {
  global reports
  set passes 20
  if {[info exists ::env(ROUTE_PASSES)]} {
    set passes $::env(ROUTE_PASSES)
  }
  # the router also writes its markers after every pass, so that a run that is stopped or ends
  # with markers shows where they stood
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1 -droute_end_iter [expr {$passes - 1}] \
    -drc_report_iter_step 1
}
route_detailed route

# antennas
# each repair round moves wires, so the router runs again after it
set violations [check_antennas -report_file $reports/route_antennas.rpt]
if {$violations > 0} {
  repair_antennas -iterations 5
  route_detailed route_antennas
  set violations [check_antennas -report_file $reports/route_antennas.rpt]
  if {$violations > 0} {
    puts "$violations nets still break the antenna rules"
  }
}

# timing on the placement estimate, which the final stage replaces by extraction
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_checkpoint 5_2_route.odb
