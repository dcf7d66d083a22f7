set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# clk_core branch latencies
# Every register of every level is clocked at about the same latency. A partition's registers come its own
# insertion delay after its clock pin (LANE_INSERTION and FUSION_INSERTION, ps at the slow corner, from
# the partitions' routed runs), and a cluster's at its registers' mean arrival. The latest branch sets the
# target, and every other branch gets delay buffers at the tap, timed on the estimated wires, until it is
# within half a buffer's delay of the target.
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

# branches: the first buffer of each, and the registers each one clocks
# The clusters' branches hang on the second tap, clk_core_registers, which hangs on the first.
set branches {}
set registers_tap [$block findInst clk_core_registers]
set cluster_names {}
foreach net [list $tap [[$registers_tap findITerm Y] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set first [$iterm getInst]
    if {![regexp {^clk_core_(.+)_0$} [$first getName] -> name]} continue
    dict set branches $name $first
    if {$net ne $tap} {
      lappend cluster_names $name
    }
  }
}
report_wns
# A gated slice's branch ends at its gate, below which each register cluster has a branch of its own
# (clk_core_gateN_cK); the others end at a partition's pin or at a cluster's root, whose registers are
# collected through buffers, and through the clock gates where the root drives gates alone.
set sub_branches {}
set registers_of {}
dict for {name first} $branches {
  if {[$block findInst $name] ne "NULL"} continue
  set registers {}
  set gates {}
  below [[$first findITerm Y] getNet] registers gates
  if {[string match gate* $name]} {
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sub [$iterm getInst]
        if {![regexp {^clk_core_(gate[0-9]+_c[0-9]+)_0$} [$sub getName] -> sub_name]} continue
        set sub_registers {}
        set inner {}
        below [[$sub findITerm Y] getNet] sub_registers inner
        dict set sub_branches $name $sub_name [list $sub $gate $sub_registers]
      }
    }
    continue
  }
  if {[llength $registers] == 0} {
    foreach gate $gates {
      set inner {}
      below [[$gate findITerm GCLK] getNet] registers inner
    }
  }
  dict set registers_of $name $registers
}
# A partition's effective latency is its pin's arrival and its insertion; a cluster's, its registers'
# mean; a gated slice's, the latest of its clusters' means, since each cluster is then delayed to the
# target below the gate.
proc effective {name} {
  set block [ord::get_db_block]
  set partition [$block findInst $name]
  if {$partition ne "NULL"} {
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    return [expr {$arrival + [dict get $::insertion [[$partition getMaster] getName]]}]
  }
  if {[dict exists $::sub_branches $name]} {
    set latest 0.0
    dict for {sub_name entry} [dict get $::sub_branches $name] {
      set latest [expr {max($latest, [mean_arrival [lindex $entry 2]])}]
    }
    return $latest
  }
  return [mean_arrival [dict get $::registers_of $name]]
}
# Delay buffers go ahead of a load pin, at a place, until the measured latency is within half a buffer's
# delay of the target. The first buffer takes a large load off its driver, so its step is less than a
# buffer's delay (about 10 ps against 18.5 in trial dfu-9, where counting from it overshot some clusters
# by up to 100 ps): the second buffer gives the step, the count for the rest follows from it, rounded
# down, and single buffers settle the remainder. Before the second buffer the step is taken as 12 ps.
set ::delay_index 0
proc pad {load_pin location measure target} {
  set now [{*}$measure]
  set added 0
  set step 12.0
  set total 48
  while {$target - $now > max(2.0, $step / 2) && $added < $total} {
    set count 1
    if {$added >= 2} {
      set count [expr {max(1, min($total - $added, int(floor(($target - $now) / $step))))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $load_pin] -location $location \
        -buffer_name clk_core_delay_$::delay_index -net_name clk_core_delay_net_$::delay_index
      incr ::delay_index
      incr added
    }
    set after [{*}$measure]
    if {$added == 2} {
      set step [expr {max(2.0, $after - $now)}]
    }
    set now $after
  }
  return [list $now $added]
}
set ::delay_cell $delay_cell
set ::sub_branches $sub_branches
set ::registers_of $registers_of

set latency {}
dict for {name first} $branches {
  dict set latency $name [effective $name]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]

# what is balanced, in order: each branch at the tap, each gated slice's cluster at its gate, and each
# clock gate within a cluster at the gate (the tree builder balances a gated branch against the free ones
# only coarsely); each item is a name, the load pin that delay buffers go ahead of, their place, and
# how its latency is measured
proc place_of {inst} {
  set location [$inst getLocation]
  return [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}
# The first item is the clusters' common chain, ahead of the second tap: it brings the latest cluster to
# the target, and each cluster's own chain then covers only what it lacks behind the latest.
proc latest_cluster {} {
  set latest 0.0
  foreach name $::cluster_names {
    set latest [expr {max($latest, [effective $name])}]
  }
  return $latest
}
set ::cluster_names $cluster_names
set items [list [list "clusters' common chain" clk_core_registers/A [list $tap_x $tap_y] latest_cluster]]
dict for {name first} $branches {
  lappend items [list "branch $name" [$first getName]/A [list $tap_x $tap_y] [list effective $name]]
}
dict for {name entries} $sub_branches {
  dict for {sub_name entry} $entries {
    lassign $entry sub gate registers
    lappend items [list "cluster $sub_name of [llength $registers] registers" [$sub getName]/A [place_of $gate] \
      [list mean_arrival $registers]]
  }
}
set gates {}
dict for {name first} $branches {
  if {[$block findInst $name] ne "NULL" || [string match gate* $name]} continue
  set registers {}
  below [[$first findITerm Y] getNet] registers gates
}
foreach gate $gates {
  set registers {}
  set inner {}
  below [[$gate findITerm GCLK] getNet] registers inner
  if {[llength $registers] == 0} continue
  lappend items [list "gate [$gate getName] of [llength $registers] registers" [$gate getName]/CLK [place_of $gate] \
    [list mean_arrival $registers]]
}
foreach item $items {
  lassign $item label load_pin place measure
  lassign [pad $load_pin $place $measure $target] now added
  puts [format "clock: %s at %.1f ps of %.1f, %d delay buffers" $label $now $target $added]
}

# correction once legalized
# The delay buffers stand on one spot while they are counted. Legalized, each drives a few microns of
# wire as well, which is as much load again as the next buffer's input, so a BUFx2 takes about 24 ps in
# place of 19: in trial dfu-9 the branches with 15 to 21 delay buffers came 40 to 90 ps late. So the
# buffers are legalized, and each item is measured again and given or relieved of buffers (the ones next
# to its load pin) until it is within half a buffer's delay of the target; twice, since each round is
# legalized again.
proc chain_of {load_pin} {
  set chain {}
  set block [ord::get_db_block]
  set inst [$block findInst [string range $load_pin 0 [expr {[string last / $load_pin] - 1}]]]
  set term [$inst findITerm [string range $load_pin [expr {[string last / $load_pin] + 1}] end]]
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_core_delay_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set term [[$driver getInst] findITerm A]
  }
  return $chain
}
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set buffer_delay 24.0
foreach round {1 2} {
  detailed_placement
  estimate_parasitics -placement
  foreach item $items {
    lassign $item label load_pin place measure
    set now [{*}$measure]
    set removed 0
    if {$now - $target > $buffer_delay / 2} {
      set count [expr {int(round(($now - $target) / $buffer_delay))}]
      foreach inst [lrange [chain_of $load_pin] 0 [expr {$count - 1}]] {
        unbuffer $inst
        incr removed
      }
      if {$removed > 0} {
        estimate_parasitics -placement
        set now [{*}$measure]
      }
    }
    set added 0
    if {$target - $now > $buffer_delay / 2} {
      lassign [pad $load_pin $place $measure $target] now added
    }
    if {$removed > 0 || $added > 0} {
      puts [format "clock: round %d, %s at %.1f ps, %d delay buffers removed, %d added" $round $label $now $removed $added]
    }
  }
}
# clk_noc leaves
# The tree builder clusters clk_noc's 516 registers, which stand at the spine's two ends, and in dfu-16
# some clusters held registers of both ends: a leaf buffer at (184.0, 98.0) um clocked 13 registers of
# the south end 93 to 97 um away, and through a chain of three repair buffers 3 of the north end; two
# other chains reached 15 and 5 registers 124 to 144 um away (probe of the tree stage on the placed
# partitions' views, before repair). Those registers were clocked up to 240 ps after the others (678
# ps against 437), where the port budgets stand at the mean arrival; in dfu-15 such a register missed
# its output budget by 13.7 ps after every fix round. Every clk_noc register more than 50 um (the
# clusters' diameter) from the buffer that drives its clock pin moves to the nearest leaf buffer of
# the same tree, one that drives registers only; repair buffers left without loads are removed.
proc noc_walk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend ::noc_sinks $iterm
      dict set ::noc_leaf_nets [$net getName] $net
    } elseif {[string match BUF* [$master getName]]} {
      lappend ::noc_buffers $inst
      noc_walk [[$inst findITerm Y] getNet]
    }
  }
}
set ::noc_sinks {}
set ::noc_buffers {}
set ::noc_leaf_nets {}
set noc_net [[$block findBTerm clk_noc] getNet]
noc_walk $noc_net
if {[llength $::noc_sinks] < 500} {
  error "clock: only [llength $::noc_sinks] clk_noc registers found"
}
set leaves {}
dict for {name net} $::noc_leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set only_registers 0
    }
  }
  if {$only_registers} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
set reach [ord::microns_to_dbu 50.0]
set moved 0
foreach iterm $::noc_sinks {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  if {[$net getFirstOutput] eq "NULL"} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$distance <= $reach} continue
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_net lx ly
    if {$leaf_net eq $net} continue
    set d [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $leaf_net]
    }
  }
  if {$best eq {} || [lindex $best 0] > $reach} {
    puts [format "clock: clk_noc register %s %.1f um from its driver, no leaf within 50 um, left" \
      [[$iterm getInst] getName] [ord::dbu_to_microns $distance]]
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  puts [format "clock: clk_noc register %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
    [$net getName] [ord::dbu_to_microns $distance] [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
  incr moved
}
set unloaded 0
set names [lmap inst $::noc_buffers {$inst getName}]
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
      lappend kept $name
      continue
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr unloaded
    set again 1
  }
  set names $kept
}
puts "clock: $moved clk_noc registers moved to near leaves, $unloaded buffers without loads removed"
detailed_placement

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

# the latencies once repaired and legalized, for the run record
estimate_parasitics -placement
foreach item $items {
  lassign $item label load_pin place measure
  puts [format "clock: after repair, %s at %.1f ps of %.1f" $label [{*}$measure] $target]
}
