set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set signoff $::env(SIGNOFF_OUT)
set results $::env(RESULTS)
set kit $::env(FLOW_HOME)/platforms/asap7
set partition gstm_bank_group
set copies {u_bank_group0 u_bank_group1 u_bank_group2 u_bank_group3}
set session ${level}_${mode}_$corner
set work $results/$session
file mkdir $work
set detail $results/$session.rpt
set summary [open $results/$session.txt w]
close [open $detail w]

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
  row fail $text
}

proc row {kind args} {
  puts $::summary [join [list $kind $::level $::mode $::corner {*}$args] \t]
  flush $::summary
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  row result $verdict
  close $::summary
  puts "flat timing $::session: $verdict"
  exit [expr {$verdict eq "FAIL"}]
}

# messages of a command, kept for the report; the command runs at global level
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: $message\n"
  }
  set file [open $::detail a]
  puts -nonewline $file $text
  close $file
  return $text
}

proc warnings {text pattern} {
  regexp -all -inline -line "^(?:Warning|Error)\[ 0-9\]*:.*(?:$pattern).*$" $text
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set failures {}

# inputs
# the top is timed with the partition's own netlist and parasitics in each of its four copies
set netlists [list $signoff/$partition/layout/final.v]
set parasitics [list $signoff/$partition/parasitics/$corner.spef]
if {$level ne $partition} {
  lappend netlists $signoff/$level/layout/final.v
  lappend parasitics $signoff/$level/parasitics/$corner.spef
}
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "flow/$level/$mode.sdc"}]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $kit/lib/NLDM/fakeram_256x128.lib
if {$level ne $partition} {
  lappend libraries $kit/lib/NLDM/fakeram7_64x256.lib $kit/lib/NLDM/fakeram_32x46.lib \
    views/thermal_sensor_[string tolower $corner].lib
}
foreach file [concat $netlists $parasitics [list $constraints] $libraries] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  finish
}

# libraries
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# netlists
set messages {}
foreach netlist $netlists {
  append messages [captured [list read_verilog $netlist]]
}
append messages [captured {link_design $level}]
foreach line [warnings $messages .] {
  fail "link: $line"
}
if {[llength [get_cells -quiet *]] == 0} {
  fail "link: $level has no cells"
  finish
}
set banks [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
set expected [expr {$level eq $partition ? 4 : 16}]
if {[llength $banks] != $expected} {
  fail "link: [llength $banks] bank macros, expected $expected"
}
set sensors [get_cells -quiet -hierarchical -filter "ref_name == thermal_sensor"]
if {$level ne $partition && [llength $sensors] != 1} {
  fail "link: [llength $sensors] thermal_sensor macros, expected one"
}

# parasitics
# OpenSTA keeps one parasitic network for each net of the top and does not join a net's
# part inside a partition, read with -path, to its part outside. So every partition net with
# a port is moved into the top net that it continues, its nodes named from the copy down.
proc spef_blocks {text} {
  set start [string first "*D_NET" $text]
  set header [string range $text 0 $start-1]
  set names {}
  set map [string first "*NAME_MAP" $header]
  if {$map >= 0} {
    foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $header $map end]] {
      dict set names *$index $name
    }
  }
  set blocks {}
  while {$start >= 0} {
    set end [string first "*END" $text $start]
    if {$end < 0} {
      error "a *D_NET without *END"
    }
    lappend blocks [string range $text $start $end+3]
    set start [string first "*D_NET" $text $end]
  }
  list $header $names $blocks
}

proc spef_name {name names} {
  if {[string index $name 0] eq "*"} {
    if {[regexp {^(\*\d+)(.*)$} $name -> index rest] && [dict exists $names $index]} {
      return [dict get $names $index]$rest
    }
  }
  return $name
}

# a node of a partition's port net, seen from the top: a bare name is a partition port and
# becomes the copy's pin, and every other node takes the copy's path. Coupling capacitors
# often end on another port net's port node, and the top has no port of that name.
proc top_node {node names copy} {
  set node [spef_name $node $names]
  if {[regexp {^(.*):([^:]+)$} $node -> owner pin]} {
    return $copy/[spef_name $owner $names]:$pin
  }
  return $copy:$node
}

proc stitch {top_file partition_file copies top_target partition_target} {
  foreach file [list $top_file $partition_file] {
    set text [read [set channel [open $file]]][close $channel]
    if {![regexp -line {^\*DIVIDER\s+(\S)} $text -> divider] || $divider ne "/"} {
      error "$file: only a / divider can be stitched"
    }
    if {$file eq $partition_file} {
      set partition_text $text
    } else {
      set top_text $text
    }
  }

  # the partition: port nets apart, the rest as written
  lassign [spef_blocks $partition_text] partition_header names blocks
  set ports {}
  set inside {}
  foreach block $blocks {
    if {![regexp -line {^\*P\s+(\S+)} $block -> port]} {
      lappend inside $block
      continue
    }
    set port [spef_name $port $names]
    set section ""
    set cap 0.0
    set lines {}
    foreach line [split $block \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -exact -- [lindex $words 0] {
        *D_NET { set cap [lindex $words 2] }
        *CONN - *CAP - *RES - *INDUC { set section [lindex $words 0] }
        *I { lappend lines $section $words }
        *END - *P - *N - *S - "" {}
        default { lappend lines $section $words }
      }
    }
    dict set ports $port [list $cap $names $lines $block]
  }
  set channel [open $partition_target w]
  puts -nonewline $channel $partition_header
  puts $channel [join $inside \n]
  close $channel

  # the top: each net that reaches a copy's port takes the port net's nodes
  lassign [spef_blocks $top_text] header top_names blocks
  set channel [open $top_target w]
  puts -nonewline $channel $header
  set joined 0
  set joined_ports {}
  foreach block $blocks {
    set additions {}
    foreach {- instance pin} [regexp -all -inline -line {^\*I\s+(\S+):(\S+)\s} $block] {
      set copy [spef_name $instance $top_names]
      if {$copy in $copies && [dict exists $ports $pin]} {
        lappend additions $copy $pin
      }
    }
    if {![llength $additions]} {
      puts $channel $block
      continue
    }
    set lines [split $block \n]
    regexp {^\*D_NET\s+(\S+)\s+(\S+)} [lindex $lines 0] -> net total
    set sections {*CONN {} *CAP {} *RES {}}
    set section ""
    set ids {*CAP 0 *RES 0}
    foreach line [lrange $lines 1 end-1] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] in {*CONN *CAP *RES}} {
        set section [lindex $words 0]
        continue
      }
      if {$section eq "" || ![llength $words]} {
        continue
      }
      dict lappend sections $section $line
      if {$section ne "*CONN"} {
        dict set ids $section [expr {max([dict get $ids $section], [lindex $words 0])}]
      }
    }
    foreach {copy pin} $additions {
      lassign [dict get $ports $pin] cap names port_lines
      dict set joined_ports $copy $pin 1
      set total [expr {$total + $cap}]
      foreach {section words} $port_lines {
        if {$section eq "*CONN"} {
          dict lappend sections *CONN "*I [top_node [lindex $words 1] $names $copy] [join [lrange $words 2 end]]"
          continue
        }
        if {$section ni {*CAP *RES}} {
          continue
        }
        dict incr ids $section
        set id [dict get $ids $section]
        set nodes {}
        set count [expr {$section eq "*CAP" && [llength $words] == 3 ? 1 : 2}]
        foreach node [lrange $words 1 $count] {
          lappend nodes [top_node $node $names $copy]
        }
        dict lappend sections $section [join [list $id {*}$nodes {*}[lrange $words [expr {$count + 1}] end]]]
      }
      incr joined
    }
    puts $channel "*D_NET $net $total"
    foreach section {*CONN *CAP *RES} {
      puts $channel $section
      puts $channel [join [dict get $sections $section] \n]
    }
    puts $channel "*END\n"
  }
  close $channel

  # a copy's port that no top net continues keeps its own net, read under the copy
  foreach copy $copies {
    set channel [open [file dirname $partition_target]/$copy.spef w]
    puts -nonewline $channel $partition_header
    dict for {pin port} $ports {
      if {![dict exists $joined_ports $copy $pin]} {
        puts $channel [lindex $port 3]
      }
    }
    close $channel
  }
  return $joined
}

proc read_parasitics {} {
  global level partition copies work parasitics
  if {$level eq $partition} {
    return [captured {read_spef [lindex $parasitics 0]}]
  }
  set text [captured {read_spef $work/top.spef}]
  foreach copy $copies {
    append text [captured [list read_spef -path $copy $work/partition.spef]]
    append text [captured [list read_spef -path $copy $work/$copy.spef]]
  }
  return $text
}

if {$level ne $partition} {
  if {[catch {stitch [lindex $parasitics 1] [lindex $parasitics 0] $copies \
    $work/top.spef $work/partition.spef} joined]} {
    fail "parasitics: $joined"
    finish
  }
  puts "$joined port nets of the partition joined to the top's nets"
}
# every node that the SPEF names must be found in the linked netlist; each message stands in
# the detail report, and the summary takes the count and the first few
set messages [read_parasitics]
set problems [warnings $messages .]
if {[llength $problems]} {
  fail "parasitics: read_spef gave [llength $problems] warnings, the first: [lindex $problems 0]"
  foreach line [lrange $problems 1 4] {
    row parasitics_warning $line
  }
}

# every driver with a load is annotated; a net with two drivers is left to the scan
# shift check, which fails on it
proc loads_of {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } else {
    set nets [get_nets -quiet $name]
  }
  if {![llength $nets]} {
    return {0 0}
  }
  set loads 0
  set drivers 0
  foreach pin [get_pins -quiet -of_objects $nets] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    } else {
      incr drivers
    }
  }
  foreach port [get_ports -quiet -of_objects $nets] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    } else {
      incr drivers
    }
  }
  list $loads $drivers
}

proc check_annotation {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
  set partial {}
  set doubled {}
  set list ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set list partial
    } elseif {[regexp {^ (\S.*)$} $line -> pin] && $list ne ""} {
            lassign [loads_of $pin] loads drivers
            if {$drivers > 1} {
        lappend doubled $pin
      } elseif {$list eq "partial" || $loads > 0} {
        lappend $list $pin
      }
    }
  }
  foreach kind {unannotated partial} {
    set pins [set $kind]
    if {[llength $pins]} {
      fail "parasitics: [llength $pins] $kind drivers, such as [lrange $pins 0 2]"
    }
  }
  row annotation "[llength $doubled] nets with two drivers left out" {*}[lrange $doubled 0 3]
}
check_annotation

# loads of scan_en down to leaf pins, through hierarchical pins, buffers and inverters,
# each with the value that the port's value gives it
proc scan_enable_loads {net value} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[scan_enable_loads [get_nets [get_full_name $pin]] $value]
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $next]} {
        lappend loads {*}[scan_enable_loads $next [expr {[get_property $cell is_inverter] ? !$value : $value}]]
      }
      continue
    }
    lappend loads [list $pin $value]
  }
  return $loads
}

# with SE or ENA of a kit clock gate held constant, sta disables the gate's CLK to GCLK arc
# that has no condition, the only one with a rising edge, so every register behind a gate
# loses its clock. The shift SDC's hold on scan_en is therefore moved from the port to every
# load of its buffer tree except the gates' test pins, right when the SDC sets it, so that
# the port budgets that the SDC then takes from the mean clock arrival count the gated
# registers too. The free test pins get scan_en's own gating checks.
proc move_scan_enable {command code result operation} {
  lassign $command - value objects
  set port [get_ports -quiet scan_en]
  if {$code || $value ne "1" || ![llength $port] || $objects ni [list $port [get_full_name $port]]} {
    return
  }
  trace remove execution set_case_analysis leave move_scan_enable
  unset_case_analysis [get_ports scan_en]
  set held {0 {} 1 {}}
  set gates 0
  foreach load [scan_enable_loads [get_nets scan_en] 1] {
    lassign $load pin pin_value
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
      incr gates
    } else {
      dict lappend held $pin_value $pin
    }
  }
  dict for {pin_value pins} $held {
    if {[llength $pins]} {
      set_case_analysis $pin_value $pins
    }
  }
  set ::scan_enable_moved [list [llength [dict get $held 1]] [llength [dict get $held 0]] $gates]
}

# port budgets
# The SDC counts the port budgets from the mean clock arrival at the registers, which sign-off
# takes over the top's own registers, since it times the partitions by their views. Flat, the
# partitions' registers joined that mean and took it 73 ps earlier at SS, so every core input
# read up to 78 ps short of hold there (run 43f2578). Each time the SDC sources the helper
# that measures the mean, the registers inside the partition copies are left out of it.
proc top_registers_only {command code result op} {
  if {[lindex $command 0] ne "source" || [file tail [lindex $command end]] ne "sdc.tcl"
      || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::latencies_flat {}}
  rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [latencies_flat $skip] {
      dict for {pin corners} $pins {
        if {[lsearch -exact $::copies [lindex [split [sta::get_full_name $pin] /] 0]] < 0} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  incr ::budget_helpers
}
set budget_helpers 0
if {$level ne $partition} {
  trace add execution source leave top_registers_only
}

# constraints, as signoff reads them
set ::clock_tree_built 1
set scan_enable_moved {}
if {$mode eq "shift"} {
  trace add execution set_case_analysis leave move_scan_enable
}
set messages [captured {source $constraints}]
foreach line [warnings $messages {not found|no valid objects|Error}] {
  fail "constraints: $line"
}
if {$level ne $partition} {
  trace remove execution source leave top_registers_only
  if {$budget_helpers == 0} {
    fail "constraints: $constraints never sources the helper whose mean the port budgets count from"
  }
}
if {$mode eq "shift"} {
  if {![llength $scan_enable_moved]} {
    trace remove execution set_case_analysis leave move_scan_enable
    fail "constraints: $constraints does not hold scan_en at 1 on its port, so its hold was not moved off the clock gates"
  } else {
    lassign $scan_enable_moved ones zeros gates
    row scan_enable "held at 1 on $ones pins and at 0 on $zeros pins, $gates clock gate test pins left free"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the bank macros have only a typical view; the partition's SDC derates them twice, and the
# top's SDC does not know them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# a set_load after the first arrival reaches a net only once its parasitics are read again
read_parasitics

# every register takes a clock, so that none is left out of the slack below; the sensor's
# clock pin is checked with its interface further down
set sensor_names [lmap sensor $sensors {get_full_name $sensor}]
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[llength [get_property $pin clocks]] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
    continue
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $sensor_names} {
    continue
  }
  lappend unclocked [get_full_name $pin]
}
if {[llength $unclocked]} {
  fail "clocks: [llength $unclocked] of [llength $clock_pins] register clock pins have no clock arrival, such as [lrange $unclocked 0 2]"
}

# slack
proc endpoint_pin {path_end} {
  get_full_name [$path_end pin]
}

proc start_pin {path_end} {
  set path [$path_end path]
  set start [$path start_path]
  if {$start eq "NULL" || $start eq ""} {
    return "-"
  }
  get_full_name [$start pin]
}

# a search frees the paths of the one before, so each list is read before the next search
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  set total [expr {$side eq "max" ? "total [ps [sta::total_negative_slack_cmd max]] ps" : "-"}]
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list "[ps [$path_end slack]] ps" [start_pin $path_end] [endpoint_pin $path_end]]
  }
  if {![llength $paths]} {
    fail "$word: no timed path"
    continue
  }
  row $word "worst [ps $worst] ps" $total "$violators endpoints below 0"
  foreach path [lrange $paths 0 4] {
    row ${word}_path {*}$path
  }
  if {$worst < 0} {
    fail "$word: worst slack [ps $worst] ps at [lindex $paths 0 2], $violators endpoints below 0"
  }
  captured [list report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1]
}

# the sensor's interface: captures at its inputs and launches from its outputs; in shift its
# clock pin is held low, so nothing there is timed
foreach sensor $sensors {
  set name [get_full_name $sensor]
  if {![llength [get_property [get_pins $name/clk] clocks]]} {
    if {$mode eq "func"} {
      fail "sensor: no clock reaches $name/clk"
    } else {
      row sensor "no clock at $name/clk in $mode"
    }
    continue
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $sensor] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  foreach {direction pins option} [list capture $inputs -to launch $outputs -through] {
    foreach {side word} {max setup min hold} {
      set ends [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "sensor: no $word path [expr {$direction eq "capture" ? "into" : "out of"}] $name"
        continue
      }
      set path_end [lindex $ends 0]
      row sensor_$word $direction "[ps [$path_end slack]] ps" [start_pin $path_end] [endpoint_pin $path_end]
      if {[$path_end slack] < 0} {
        fail "sensor: $word slack [ps [$path_end slack]] ps at [endpoint_pin $path_end]"
      }
      captured [list report_checks $option $pins -path_delay $side -format full_clock_expanded -digits 1]
    }
  }
}

# clock arrival at the port registers, by level and copy
if {$mode eq "func"} {
  source scripts/clock_report.tcl
}

finish
