set corner $::env(CORNER)
set checkpoint $::env(ABSTRACT_SOURCE).odb
source flow/scripts/open.tcl

# the view counts no input driver into its arcs, and times the built tree
set ::timing_view 1
# views of the placed partition, for checks of the top's floorplan, have no tree and no SPEF;
# those of a later stage before the final one time the tree on the placement estimate
if {$::env(ABSTRACT_SOURCE) ne "3_place"} {
  set ::clock_tree_built 1
}
# The views count no input driver into their arcs. A driving cell in the constraints would add
# its delay to every input arc and set the input slew, so that the view's slew tables, written
# at two set_input_transition values, would be equal: the top's budgets set one, and a scratch
# session on the tree database of run e59aff1 read 34.9 ps of driver delay and 43.5 ps of slew
# on ahb_haddr[2] at SS whatever transition was set. The command is therefore a no-op here.
rename set_driving_cell ::sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
# the scan enable is left free, so that the view carries its setup and hold arcs and the top's
# shift mode times it into the partition's pins; the functional mode at the top holds it at 0
unset_case_analysis [get_ports scan_en]
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_spef $results/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# both writers escape the bus brackets, and the readers then take bits for scalar pins
# whose names contain brackets, so the escapes are removed
proc write_view {path} {
  set file [open $path.tmp]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file [string map {\\[ [ \\] ]} $text]
  close $file
  file delete $path.tmp
}

set name ${level}_[string tolower $corner]
# the view's time unit is the session's, that of the kit's Liberty (ps)
set ::input_max_transition 320

# input slews
# The model checks each input at the slew that the session gives it and writes one scalar
# constraint. Written with none, it left out what the top's long wires into the pins cost
# inside: the top's flat timing read -172.5 ps at SS on a request into P3 where the views gave
# -91.8 ps (run 43f2578). The model is therefore written with the data inputs at a sharp slew
# and at the slew limit, and each setup constraint becomes a table over the pin's slew. Hold
# keeps the sharp slew's constraint, which is the larger.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set sharp_slew 10
foreach slew [list $sharp_slew $::input_max_transition] {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name $name $results/$name.$slew.lib.tmp
  write_view $results/$name.$slew.lib
}
exec python3 flow/scripts/view_tables.py slews $results/$name.$sharp_slew.lib \
  $results/$name.$::input_max_transition.lib $sharp_slew $::input_max_transition $results/$name.bits.lib
file delete $results/$name.$sharp_slew.lib $results/$name.$::input_max_transition.lib

# every input pin of the view gets the slew limit of the kit's cells (320 ps at every corner),
# which the partition's input buffers have: without it the top left 1.1 ns of slew on a far
# transport's last wire into P0 (run 5528bba), which neither its repair nor its timing saw
exec python3 flow/scripts/group_buses.py $results/$name.bits.lib $results/$name.lib $::input_max_transition
file delete $results/$name.bits.lib

# early outputs
# The model gives each clocked output its latest arrival alone, and the top times hold with it
# too. P1's response data left the partition 142 ps before its arc at SS, and flat timing read
# -93.6 ps of hold into the response transports where the top's own timing saw none (run
# 43f2578). A second view moves each output arc by its latest less its earliest arrival, both
# without the derates, which the model leaves to the level above; the top's flow reads it for
# hold.
set_input_transition $sharp_slew $data_inputs
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals [open $results/$name.arrivals w]
foreach edge {rise fall} {
  foreach side {min max} {
    foreach path_end [find_timing_paths -path_delay $side -${edge}_to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1] {
      puts $arrivals [format "%s %s %s %.3f" [get_full_name [$path_end pin]] $edge $side \
        [sta::time_sta_ui [$path_end data_arrival_time]]]
    }
  }
}
close $arrivals
exec python3 flow/scripts/view_tables.py early $results/$name.lib $results/$name.arrivals $results/${name}_early.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef.tmp
  write_view $results/$level.lef
}
