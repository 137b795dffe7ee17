# column roots
# The two inner bank macros stand side by side over the whole core height, and a clock net
# from one column to the other detours under them. On the global routes the register tree's
# first levels, which crossed there, read 140 ps later than on the placement estimate. Each
# column therefore takes two roots of its own next to the clock pin, one for its free
# registers and one for its clock gates, so that only the pin's net crosses, in the south
# channel. The tree builder grows a tree under each root and behind each gate, and the
# roots' registers and the gates' branches are padded to one arrival.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set centre [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]

# the wall: the macros across the die's centre line
set wall_left $centre
set wall_right $centre
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$left < $centre + 1 && $right > $centre - 1} {
    set wall_left [expr {min($wall_left, $left)}]
    set wall_right [expr {max($wall_right, $right)}]
  }
}
if {$wall_right - $wall_left < 2} {
  error "no macros across the centre line"
}
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]

source flow/scripts/clock_buffer.tcl
set root_nets [dict create]
proc column_root {name x} {
  global root_master clock_net root_y root_nets
  set net [clock_buffer clkroot_$name clkroot_net_$name $root_master $x $root_y $clock_net]
  dict set root_nets $name $net
  return $net
}
set roots [dict create]
foreach column {0 1} x [list [expr {$wall_left - 3.0}] [expr {$wall_right + 1.0}]] {
  dict set roots $column registers [column_root col${column}_registers $x]
  dict set roots $column gates [column_root col${column}_gates [expr {$x + 1.0}]]
}

# every sink moves to its column's root
set moved 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clkroot_* [$inst getName]]} continue
  lassign [$iterm getAvgXY] found x y
  set column [expr {$x / double($dbu) < $centre ? 0 : 1}]
  set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
  $iterm disconnect
  $iterm connect [dict get $roots $column $kind]
  incr moved
}
puts "column roots: $moved sinks moved, wall from $wall_left to $wall_right um"

# trees under the roots and behind the gates
set tree_nets {}
dict for {name net} $root_nets {
  lappend tree_nets [$net getName]
  if {[string match *_gates $name]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
      }
    }
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# root padding
# each register root's registers and each gate's registers take their mean arrival at the
# slow corner; the register roots are padded at their input, and the gates at their clock
# pin, up to the latest of them, a few rounds since each buffer's delay depends on its
# neighbours
proc clock_group {net} {
  global root_nets
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach name [dict keys $root_nets] {
      if {[string match *_registers $name] && [dict get $root_nets $name] eq $net} {
        return [list root clkroot_$name]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [list gate [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pad_clock_taps {} {
  global block
  set scene [lindex [sta::scenes] 0]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set group [clock_group [$clock_pin getNet]]
      if {$group ne ""} {
        dict lappend arrivals $group [expr {[dict get $corners $scene] * 1e12}]
      }
    }
    set means [dict map {group values} $arrivals {
      expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set roots [dict filter $means script {group mean} {expr {[lindex $group 0] eq "root"}}]
    puts [format "root round %d: %d groups from %.1f to %.1f ps, register roots %s, target %.1f ps" \
      $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] \
      [join [lmap {group mean} $roots {format %.1f $mean}] " "] $target]

    # about 18 ps a buffer at the slow corner
    set added 0
    dict for {group mean} $means {
      lassign $group kind name
      set pin [expr {$kind eq "root" ? "A" : "CLK"}]
      set iterm [[$block findInst $name] findITerm $pin]
      set count [expr {int(($target - $mean) / 18.0 + 0.3)}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] \
          -load_pins [list $name/$pin] -buffer_name clkpad
        incr added
      }
    }
    if {$added == 0} break
  }
}
