# ECO on the routed database, one corner a session
#
# The route stage repairs hold on the global routes, at SS in the functional mode, before the
# fresh global route and the detailed route, and the final stage repairs nothing. So this stage
# repairs the routed database on its own extracted parasitics: slew, then hold in the shift mode
# and in the functional mode. Sign-off reads one corner a session, and so does this stage: with
# several corners in one session the sensor's divided clock takes the slow corner's latency up
# to its divider at the fast one too, and the port budgets count from a reference register that
# is nearest the mean at both corners together (the top's budgets.sdc), not at each. The Makefile
# runs a session for each corner in ECO_CORNERS, each on the database that the one before it
# saved, and the last session routes what all of them changed.
#
# Setup is not repaired here: on the partition of run 0d0d6fa a setup repair in this stage read
# -11.7 ps on the placement estimate of the changed nets and -281.6 ps once they were routed.
set corner $::env(ECO_CORNER)
set corner_list [split $::env(ECO_CORNERS)]
set first [expr {$corner eq [lindex $corner_list 0]}]
set last [expr {$corner eq [lindex $corner_list end]}]
set checkpoint [expr {$first ? "5_2_route.odb" : "5_3_eco_edited.odb"}]
source flow/scripts/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set tag [string tolower $corner]

# the hold margin of every repair below, and the setup that the functional mode's delay cells
# must leave at SS; one hold buffer is counted as 60 ps at SS where a session does not time SS
set hold_margin 5
set setup_spare 40
set delay_cost 60

# extracted parasitics of the routed database
# extraction rewrites the wires that it measures and drops the router's patches, so it runs in
# a session of its own on the saved database, and the sessions read only its SPEF
if {$first} {
  set ::env(EXTRACT_CHECKPOINT) 5_2_route.odb
  exec openroad -threads $::env(THREADS) -exit -no_init -no_splash flow/scripts/extract.tcl >@ stdout 2>@ stderr
}
# Every net takes the placement estimate first, and the SPEF then replaces it on the nets that
# it holds. The estimate also readies the estimator for the nets that an earlier session
# changed (below): without it, estimating the first of them stopped the top's second session
# with a segmentation fault in est::EstimateParasitics::computeAverageCutResistance.
estimate_parasitics -placement
read_spef $results/5_2_route.spef

proc report_summary {label} {
  puts [format "eco %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d pins over their slew limit" \
    $::tag $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# legal placement that moves only new, resized and moved cells, since every other cell is
# locked; the legalizer also needs its grid before the first buffer is placed, or it crashes
proc place_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# parasitics of changed nets
# Nets that no session has changed keep their extracted parasitics. The resizer estimates the
# nets that it changes on the placement, since its trees from the global routes stop on a net
# whose pins share a routing cell (RSZ-0074 in the partition's slew repair). A net that an
# earlier session changed has lost its wires, and takes the same estimate here.
remove_fillers
est::set_parasitics_src placement
set estimated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set found [sta::find_net [$net getName]]
  if {$found ne "NULL" && $found ne ""} {
    est::estimate_parasitic_net $found
    incr estimated
  }
}
puts "eco $tag: $estimated nets without wires estimated on the placement"
set cells_before [cell_states]
set pins_before [net_pins]
place_changed $cells_before

# delay cells on register data pins short of hold
# The resizer times the whole design for every endpoint that it repairs (flow/scripts/
# hold_delays.tcl), so each pin short of the margin takes a hold buffer directly, a round at a
# time, while its check in allowed returns true: an HB4xp67 (about 50 ps at SS) where it is
# more than 40 ps short, else an HB1xp67 (about 18 ps). The count of cells on each pin is kept.
set delay_cells 0
array set cells_on {}
proc insert_delays {label pins_proc allowed} {
  global delay_cells cells_on hold_margin
  for {set round 0} {$round < 12} {incr round} {
    set short {}
    foreach pin [{*}$pins_proc] {
      set slack [get_property $pin slack_min]
      if {$slack >= $hold_margin} continue
      set name [get_full_name $pin]
      if {![{*}$allowed $name $pin]} continue
      lappend short $name $slack
    }
    puts "eco $::tag $label, round $round: [expr {[llength $short] / 2}] data pins short of hold"
    if {[llength $short] == 0} break
    foreach {name slack} $short {
      set cell [expr {$slack < $hold_margin - 40 ? "HB4xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name eco_delay
      incr delay_cells
      set cells_on($name) [expr {[info exists cells_on($name)] ? $cells_on($name) + 1 : 1}]
    }
  }
}

# the guard of a later session: setup at SS in the functional mode, as the SS session wrote it
# down after its repairs, less the cells that this session has put on the pin
if {!$first} {
  set file [open $results/eco_ss_setup.txt]
  array set ss_setup [read $file]
  close $file
}
proc ss_setup_to_spare {name} {
  global cells_on setup_spare delay_cost ss_setup
  if {![info exists ss_setup($name)]} {
    return 0
  }
  set count [expr {[info exists cells_on($name)] ? $cells_on($name) : 0}]
  expr {$ss_setup($name) - $count * $delay_cost > $setup_spare + $delay_cost}
}

# shift, first in the session
# Read on a fresh session, the shift constraints time the sensor registers on clk through their
# mux, as sign-off does, where the functional mode's divided clock would stay on the mux. The
# functional constraints read after them replace the clocks, the case analysis and the loads.
# Only scan inputs and scan enables take cells here, and the functional repair below mends the
# data pins. A scan enable is held at 0 in the functional mode. A scan input is timed there too,
# so at a corner other than SS it takes a cell only with setup to spare at SS; at SS the few
# scan inputs short of hold are the sensor domain's links and links beside the transports.
proc scan_pins {} {
  get_pins -of_objects [all_registers] -filter {direction == input && (name == SI || name == SE)}
}
proc scan_allowed {name pin} {
  if {[string match */SE $name] || $::corner eq "SS"} {
    return 1
  }
  ss_setup_to_spare $name
}
# outputs and slew, in the shift mode
# with_test_inputs_free (flow/scripts/open.tcl) ends on the functional constraints, so its steps
# are taken here, and the shift constraints read again after them: the slew repair frees the
# test inputs and the dont-touch cells, as there, so that it reaches the scan enable's nets.
# The repair judges the nets on their extracted parasitics. On run c4296d2 it left 978 pins
# over the limit at SS on its own estimate, where sign-off had counted 2,483; judged on the
# global routes, which give 1,797, it left 1,246. The pins left include a transport trunk's
# input at 893 ps and the scan enable's branches into clock gates at 600 to 670 ps, whose nets
# it did not change; why was not traced.
read_constraints shift
report_summary "shift, before"
set output_buffers [buffer_outputs eco_output]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
# the shift constraints hold scan_mode alone, and leave scan_en free
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10
foreach inst $held {
  $inst setDoNotTouch 1
}
read_constraints shift
report_summary "shift, after slew repair"
insert_delays shift scan_pins scan_allowed
report_summary "shift, after hold repair"

# functional mode, read after the shift constraints
read_constraints func
report_summary "func, before hold repair"

# hold: at SS the delay cells need setup to spare as timed now, and the resizer takes the rest with its
# own guard on setup; at another corner the delay cells need setup to spare at SS, which the SS
# session wrote down, and the resizer does not run, since it would guard that corner's setup only
proc setup_to_spare {name pin} {
  global setup_spare delay_cost
  if {$::corner eq "SS"} {
    expr {[get_property $pin slack_max] > $setup_spare + $delay_cost}
  } else {
    ss_setup_to_spare $name
  }
}
proc data_pins {} {
  all_registers -data_pins
}
insert_delays func data_pins setup_to_spare
if {$corner eq "SS"} {
  repair_timing -hold -hold_margin $hold_margin
  # setup at SS of every register data pin, in ps, for the guard of the later sessions
  set file [open $results/eco_ss_setup.txt w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    puts $file [list [get_full_name $pin] $slack]
  }
  close $file
}
report_summary "func, after hold repair"

# legal placement
place_changed $cells_before
check_placement -verbose
global_connect

# edit count
set cells_after [cell_states]
set added 0
set resized 0
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
puts "eco $tag: $added cells added ($output_buffers output buffers, $delay_cells delay cells), $resized resized,\
  $removed removed"

# wires of every net whose pins changed or moved
# the router keeps a net's old wires, so they are removed and the net routed afresh
array set moved_cell {}
foreach name $moved {
  set moved_cell($name) 1
}
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach iterm [$net getITerms] {
    if {[info exists moved_cell([[$iterm getInst] getName])]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco $tag: wires of $rerouted nets removed"
save_checkpoint 5_3_eco_edited.odb
if {!$last} {
  exit
}

# global routes of the nets without wires, which every session's edits left
# The global router takes these nets alone, so their routes see no other net's usage. Run
# incrementally in a fresh session, on the guides of the route stage's fresh global route (650
# overflow), the router stood in its maze routing for over 50 minutes with 2,230 changed nets
# of the top's first session and had not ended; on these nets alone it took 18 seconds in a
# scratch session. The nets that keep their wires keep their guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  grt::add_net_to_route $net
  incr unrouted
}
puts "eco: $unrouted nets to route"
global_route -allow_congestion -congestion_iterations $::env(GROUTE_ROUNDS) \
  -congestion_report_file $reports/eco_congestion.rpt

# detailed routing of every net afresh on its guides, in a session of its own
# On a database that keeps its wires the router still assigns tracks to every net and routes
# them all again in its first pass, and on the top it stopped three times in that pass with a
# pin without an access point (DRT-1231) on a net whose wires were kept, each time on another
# net, when the net named before had lost its wires and a fresh session routed again. So every net
# loses its wires and is routed on its guides, as in the route stage, which met no such pin; the
# nets that the edits left alone keep the guides of the route stage's fresh global route.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: wires of $cleared more nets removed"
save_checkpoint 5_3_eco_edited.odb
exec openroad -threads $::env(THREADS) -exit -no_init -no_splash flow/scripts/eco_route.tcl >@ stdout 2>@ stderr
file delete $results/5_3_eco_edited.odb
