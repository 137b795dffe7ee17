set kit $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# the kit's libraries have timing groups on output ports
suppress_message STA 1212

# layers and cells, LVT and SLVT
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [split $::env(MACRO_LEFS)] {
  read_lef $lef
}

# one corner a session, the slow one unless the stage names another
if {![info exists corner]} {
  set corner SS
}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [split $::env(MACRO_LIBS)] {
  read_liberty [string map [list CORNER [string tolower $corner]] $lib]
}

# a checkpoint of an earlier stage, or the netlist
if {[info exists checkpoint]} {
  read_db $results/$checkpoint
} else {
  read_verilog $results/1_synth.v
  link_design $level
}

proc save_checkpoint {name} {
  global results
  write_db $results/$name.tmp
  file rename -force $results/$name.tmp $results/$name
}

proc read_constraints {mode} {
  global level
  read_sdc flow/$level/$mode.sdc
}

# the platform's small cells stay out of repair, and DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# wire parasitics from the kit's correlation
source $kit/setRC.tcl
