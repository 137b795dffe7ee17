set corners {SS TT FF}
# the routed database, or the ECO's where the level's final stage names it
set checkpoint 5_2_route.odb
if {[info exists ::env(FINAL_SOURCE)]} {
  set checkpoint $::env(FINAL_SOURCE)
}
source flow/scripts/open.tcl
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# fill and supplies
# plain fillers only, since decap cells placed after routing can break spacing to the wires;
# each threshold flavour fills beside its own cells, or the placer stops (DPL-0050)
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies {VDD VSS}
check_placement -verbose

# the database and the DEF are written before extraction, which drops the router's patches
save_checkpoint 6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# layout picture
if {[gui::enabled]} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set resolution [expr {sqrt([lindex $area 2] * [lindex $area 3] / 150000.0)}]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  save_image -area $area -resolution $resolution $reports/final_layout.png
}

# parasitics
# the kit has one extraction rule set, so every corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/6_final.spef
}

# reports
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/final_endpoints.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/final_hold_endpoints.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [sta::scenes] {
  set found [sta::find_scene $scene]
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $found max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
    [expr {[sta::worst_slack_scene $found min] * 1e12}]]
}
