set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# clk_core branch latencies
# Every register of every level is clocked at about the same latency. A partition's registers come its own
# insertion delay after its clock pin (LANE_INSERTION and FUSION_INSERTION, ps at the slow corner, from
# the partitions' routed runs), and a group's at its registers' mean arrival. The latest branch sets the
# target, and every other branch gets delay buffers at the tap, one at a time on the estimated wires, until
# it is within half a buffer's delay of the target (the first buffer's delay is taken as 12 ps).
set delay_cell BUFx2_ASAP7_75t_L
set ::insertion [dict create dfu_lane $::env(LANE_INSERTION) dfu_fusion $::env(FUSION_INSERTION)]

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]}]
}
# registers below a net, through buffers and inverters; clock gates are collected apart
proc below {net registers_name gates_name} {
  upvar $registers_name registers $gates_name gates
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[is_register $inst]} {
      lappend registers [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          below [$output getNet] registers gates
        }
      }
    }
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set trunk_end [$block findInst clk_core_trunk_0]
while {1} {
  set next ""
  foreach iterm [[[$trunk_end findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_core_trunk_* [$inst getName]] && [$iterm isInputSignal]} {
      set next $inst
    }
  }
  if {$next eq ""} break
  set trunk_end $next
}
set tap [[$trunk_end findITerm Y] getNet]
set tap_location [$trunk_end getLocation]
set tap_x [ord::dbu_to_microns [lindex $tap_location 0]]
set tap_y [ord::dbu_to_microns [lindex $tap_location 1]]

# branches: the first buffer of each, and how to measure it
set branches {}
foreach iterm [$tap getITerms] {
  if {[$iterm isOutputSignal]} continue
  set first [$iterm getInst]
  regexp {^clk_core_(.+)_0$} [$first getName] -> name
  dict set branches $name $first
}
report_wns
proc effective {name first} {
  set block [ord::get_db_block]
  set partition [$block findInst $name]
  if {$partition ne "NULL"} {
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    return [expr {$arrival + [dict get $::insertion [[$partition getMaster] getName]]}]
  }
  set registers {}
  set gates {}
  below [[$first findITerm Y] getNet] registers gates
  if {[llength $registers] == 0} {
    foreach gate $gates {
      set inner {}
      below [[$gate findITerm GCLK] getNet] registers inner
    }
  }
  return [mean_arrival $registers]
}
set latency {}
dict for {name first} $branches {
  dict set latency $name [effective $name $first]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
set step 0
dict for {name first} $branches {
  set added 0
  set now [dict get $latency $name]
  set half 6.0
  while {$target - $now > $half && $added < 24} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$first getName]/A] -location [list $tap_x $tap_y] \
      -buffer_name clk_core_${name}_delay_$added -net_name clk_core_${name}_delay_net_$added
    incr added
    set after [effective $name $first]
    set half [expr {max(2.0, ($after - $now) / 2)}]
    set now $after
  }
  dict set latency $name $now
  puts [format "clock: branch %s at %.1f ps of %.1f, %d delay buffers" $name $now $target $added]
}

# gated branches
# The tree builder balances a gated branch against the free ones only coarsely, so each clock gate in a
# group gets delay buffers before it until its registers' mean is within half a buffer's delay of the
# target. The gated port slices have branches of their own, set above.
set gates {}
dict for {name first} $branches {
  if {[$block findInst $name] ne "NULL" || [string match gate* $name]} continue
  set registers {}
  below [[$first findITerm Y] getNet] registers gates
}
set gate_index 0
foreach gate $gates {
  set registers {}
  set inner {}
  below [[$gate findITerm GCLK] getNet] registers inner
  if {[llength $registers] == 0} continue
  set now [mean_arrival $registers]
  set added 0
  set half 6.0
  set location [$gate getLocation]
  while {$target - $now > $half && $added < 24} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name clk_core_gate_delay_$gate_index -net_name clk_core_gate_delay_net_$gate_index
    incr added
    incr gate_index
    set after [mean_arrival $registers]
    set half [expr {max(2.0, ($after - $now) / 2)}]
    set now $after
  }
  puts [format "clock: gate %s, %d registers at %.1f ps, %d delay buffers" [$gate getName] [llength $registers] $now $added]
}

source [file join [file dirname [info script]] .. post_cts.tcl]

# drivers of nets across the partitions
# No repeater can stand over a partition, so a net that crosses one keeps its whole length behind its
# driver. Placement's repair gave some of them a BUFx2 (0.48 ns at SS against 0.32 in dfu-4, where the
# flow's extraction and sign-off's read the same slew), so every smaller buffer driving a signal net
# more than 100 um long becomes a BUFx12f.
set strong [get_lib_cells */BUFx12f_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+)} $master -> drive] || $drive >= 12} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= 100} continue
  replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [lindex $strong 0]
  incr sized
}
puts "slew: $sized drivers of long nets made BUFx12f"
detailed_placement
check_placement -verbose
