# Top's third round of residual fixes: input chains and clock leaves, by whole cells on the extraction
# Sourced by flow/closure_fix.tcl in place of its slew and timing repair (PATH_FIX), with the second
# round's closed database and its extraction read for each corner, before any cell changes. Everything
# here is decided on that extraction; no timing is read after a change, since the nets that change have
# no parasitics until the stage's result is extracted again.
#
# Input chains. dfu-12's eco top run missed setup at SS on 29 endpoints (-26.6 ps), all from fill_tdata
# and fill_tuser into the fill port's head register and its spare slice. Each such input enters by a
# buffer beside its pin and then passes up to twelve hold buffers, also beside the pin, before its net
# splits to the spare register and to the head register's mux: the hold repair put the delay that the
# spare register's hold check asked for ahead of the split, so the head register's path, which had
# 130 to 160 ps of hold slack, carried it too. Here each load pin on a setup path within 15 ps of its
# limit that follows a run of buffers holding a hold buffer is joined to an earlier net of that run
# (the bypass), where
# - the earlier net's driver stands within 25 um of the pin, so the new wire is short;
# - the pin keeps at least 10 ps of hold slack at each corner once the bypassed run's delay on its
#   fastest path at that corner is taken off (report_checks -path_delay min -through the pin);
# - of the runs that qualify, the shortest one that brings the setup slack to 15 ps is taken, else the
#   longest.
# The seventh round gives the hold test a margin of 20 ps (PATH_FIX_HOLD_MARGIN): an input port's budget
# counts from the mean clock arrival of every level's registers when timed flat, 11 ps earlier at SS
# than the top's own (dfu-13), so a fill port path with 10 ps of hold in the top's own timing holds
# about -1 ps flat.
# Buffers left with no load are removed. A missing path with no such run gets stronger hold buffers
# or a repeater on its long wires (path_fix_repeaters). A path that crosses a net changed earlier is
# left for the next extraction.
#
# Clock leaves. dfu-12's clocks check read 117 ps of clock pin slew at TT (against 60) on one leaf of
# the head register's gated tree: one leaf buffer at (80.6, 11.1) um drives seven registers, two of
# them 59 and 106 um away, and its port skew at FF (70.0 ps against 50) comes from the same wire.
# Sign-off read the clock pins' slew at TT 3 to 8 ps below that at SS on these wire-bound leaves, and
# the flow's SS read equalled sign-off's (121.2 ps on head_beat[34]). Each leaf whose register clock
# pins reach more than 58 ps at SS keeps its near registers, and its far ones (over 25 um from the
# leaf buffer, or else the farther half) move to a new buffer of the leaf's master at their centre,
# driven from the leaf's own input net: a sibling of the leaf, with the same number of levels above
# the registers. Clock buffers on such a net stay where they are. A first try (dfu-13) gave the far
# registers a branch of two buffers from the net above the leaf's parent instead; lightly loaded, that
# branch clocked them up to 32 ps before their old leaf (clk_apb), and on a net that also drove leaf
# buffers it moved six of them with their registers.
#
# Late chains at FF: see path_fix_late_chains. An input path into a register that so comes earlier is
# held to 24 ps more setup slack above.

source flow/dfu/clock_chains.tcl

proc path_fix_points {text} {
  # data path points of one path: {pin time master} from the launch on, up to the arrival time
  set points {}
  set started 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} break
    if {[string match "*input external delay*" $line] || [string match "*clock network delay*" $line]} {
      set started 1
      continue
    }
    if {!$started} continue
    if {[regexp {\s(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> time pin master]} {
      lappend points [list $pin $time $master]
    }
  }
  return $points
}

proc path_fix_slack {text} {
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  error "path fix: no slack in the report:\n$text"
}

# the fastest path's slack through a pin at a corner, and the delay between two pins on it
proc path_fix_hold {corner through from} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -through [get_pins $through] -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} {
    return [list 1e9 0.0]
  }
  set slack [path_fix_slack $text]
  set times {}
  foreach point [path_fix_points $text] {
    dict set times [lindex $point 0] [lindex $point 1]
  }
  if {![dict exists $times $through] || ![dict exists $times $from]} {
    error "path fix: the fastest path through $through at $corner misses $from"
  }
  return [list $slack [expr {[dict get $times $through] - [dict get $times $from]}]]
}

# whether a pin keeps the margin of hold slack at both corners once the delay from an earlier pin on
# its fastest path is taken off
proc path_fix_hold_kept {through from margin} {
  set ok 1
  foreach corner {slow fast} {
    lassign [path_fix_hold $corner $through $from] hold_slack hold_delay
    if {$hold_slack - $hold_delay < $margin} {
      set ok 0
    }
  }
  return $ok
}

proc path_fix_is_buffer {master} {
  return [string match BUFx* $master]
}

# A missing path with no bypass: its hold buffers that drive wires of their own become BUFx12f where each
# keeps 10 ps of hold slack at each corner with its whole delay taken off, and each of its wires whose
# load sees more than 150 ps of slew at SS over more than 60 um gets a BUFx12f at the middle. dfu-12's
# worst input (fill_tdata[94] into the fill port's spare register, -27.1 ps) crossed 100 um of the
# spine behind four BUFx2 hold buffers, with 245 ps of hold slack at SS and 141 ps at FF; the scan input
# into lane 2 (-8.1 ps) crossed 330 um behind three wire buffers, with 227 and 260 ps of slew on two of
# its loads. Returns {nets count}.
proc path_fix_repeaters {points margin} {
  set nets {}
  set count 0
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set reach [ord::microns_to_dbu 60.0]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] pin time master
    if {$master in {in out}} continue
    set sta_pin [get_pins $pin]
    set term [sta::sta_to_db_pin $sta_pin]
    set inst [$term getInst]
    if {[get_property $sta_pin direction] eq "output"} {
      if {![string match hold* [$inst getName]] || ![regexp {^BUFx[234]f?_} $master]} continue
      set in_pin [lindex $points [expr {$i - 1}] 0]
      if {![path_fix_hold_kept $pin $in_pin $margin]} continue
      $inst swapMaster $strong
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
      puts "path fix: [$inst getName] ($master) made BUFx12f"
      incr count
    } else {
      set net [$term getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [get_property $sta_pin slew_max] <= 150.0} continue
      lassign [$driver getAvgXY] found dx dy
      lassign [$term getAvgXY] found lx ly
      if {abs($dx - $lx) + abs($dy - $ly) <= $reach} continue
      set x [ord::dbu_to_microns [expr {($dx + $lx) / 2}]]
      set y [ord::dbu_to_microns [expr {($dy + $ly) / 2}]]
      set name path_fix_split_$::path_fix_splits
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $sta_pin -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      incr ::path_fix_splits
      dict set nets [$net getName] $net
      puts [format "path fix: %s behind a BUFx12f at %.1f %.1f um" $pin $x $y]
      incr count
    }
  }
  return [list $nets $count]
}
set ::path_fix_splits 0

proc path_fix_inputs {block early} {
  set base_target 15.0
  set trim_step 24.0
  set margin [expr {[info exists ::env(PATH_FIX_HOLD_MARGIN)] ? $::env(PATH_FIX_HOLD_MARGIN) : 10.0}]
  set reach [ord::microns_to_dbu 25.0]
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$base_target + $trim_step}] -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  set blocks [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end]
  set edited {}
  set nets {}
  set bypassed 0
  set removed 0
  foreach path $blocks {
    set slack [path_fix_slack $path]
    set points [path_fix_points $path]
    # a register whose chain loses a delay buffer is captured that much earlier
    set endpoint [lindex $points end 0]
    set clock_pin [file dirname $endpoint]/CLK
    set target $base_target
    if {[dict exists $early $clock_pin]} {
      set target [expr {$base_target + $trim_step}]
    }
    if {$slack >= $target} continue
    set clean 1
    foreach point $points {
      set pin [lindex $point 0]
      if {[lindex $point 2] in {in out}} continue
      set found [get_pins -quiet $pin]
      if {[llength $found] == 0} {
        set clean 0
        continue
      }
      set net [[sta::sta_to_db_pin $found] getNet]
      if {$net ne "NULL" && [dict exists $edited [$net getName]]} {
        set clean 0
      }
    }
    if {!$clean} {
      puts "path fix: [lindex $points end 0] ([format %.1f $slack] ps) crosses a changed net, left"
      continue
    }
    # candidates: an input pin L at index i, and an output pin S at index j < i such that every cell
    # between them is a buffer and one of them a hold buffer
    set best ""
    for {set i 2} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] load_pin load_time load_master
      if {[lindex $points $i 2] in {in out}} continue
      if {[get_property [get_pins $load_pin] direction] ne "input"} continue
      set holds 0
      for {set j [expr {$i - 1}]} {$j >= 1} {incr j -2} {
        # j is a buffer's output, j-1 its input
        lassign [lindex $points $j] out_pin out_time out_master
        if {![path_fix_is_buffer $out_master]} break
        if {[string match hold* [file dirname $out_pin]]} {
          incr holds
        }
        set source_index [expr {$j - 2}]
        if {$source_index < 0} break
        lassign [lindex $points $source_index] source_pin source_time source_master
        if {$source_master in {in out}} break
        if {$holds == 0} continue
        set source_term [sta::sta_to_db_pin [get_pins $source_pin]]
        set load_term [sta::sta_to_db_pin [get_pins $load_pin]]
        lassign [[$source_term getInst] getLocation] sx sy
        lassign [[$load_term getInst] getLocation] lx ly
        if {abs($sx - $lx) + abs($sy - $ly) > $reach} continue
        set gain [expr {$load_time - $source_time}]
        if {![path_fix_hold_kept $load_pin $source_pin $margin]} continue
        set candidate [list $gain $load_pin $source_pin]
        if {$best eq ""} {
          set best $candidate
        } elseif {$slack + [lindex $best 0] >= $target} {
          # the shortest run that reaches the target is kept
        } elseif {$gain > [lindex $best 0]} {
          set best $candidate
        }
      }
    }
    if {$best eq "" && $slack < $target - $base_target} {
      lassign [path_fix_repeaters $points $margin] changed count
      dict for {name net} $changed {
        dict set edited $name 1
        dict set nets $name $net
      }
      puts "path fix: [lindex $points end 0] ([format %.1f $slack] ps) has no bypass, $count cells changed on it"
      continue
    } elseif {$best eq ""} {
      puts "path fix: [lindex $points end 0] ([format %.1f $slack] ps) has no bypass"
      continue
    }
    lassign $best gain load_pin source_pin
    set load_term [sta::sta_to_db_pin [get_pins $load_pin]]
    set source_net [[sta::sta_to_db_pin [get_pins $source_pin]] getNet]
    set old_net [$load_term getNet]
    $load_term disconnect
    $load_term connect $source_net
    dict set edited [$source_net getName] 1
    dict set nets [$source_net getName] $source_net
    incr bypassed
    puts [format "path fix: %s (%.1f ps) joined to %s, %.1f ps of buffers bypassed" [lindex $points end 0] \
      $slack [$source_net getName] $gain]
    # buffers left without load go, back along the run
    set net $old_net
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        dict set edited [$net getName] 1
        dict set nets [$net getName] $net
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![path_fix_is_buffer [[$inst getMaster] getName]]} break
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  puts "path fix: $bypassed loads joined to an earlier net, $removed buffers removed"
  return $nets
}

# the leaves whose register clock pins pass the limit at SS, read before any change
proc path_fix_slow_leaves {} {
  set limit 58.0
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[get_property $pin slew_max] <= $limit} continue
    set net [$term getNet]
    dict set leaves [$net getName] $net
  }
  return $leaves
}

proc path_fix_clock_leaves {block leaves} {
  set reach [ord::microns_to_dbu 25.0]
  set nets {}
  set index 0
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    set leaf_master [[$leaf getMaster] getName]
    if {![path_fix_is_buffer $leaf_master]} {
      puts "path fix: clock leaf $name is driven by $leaf_master, left"
      continue
    }
    lassign [$leaf getLocation] dx dy
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
    }
    set sinks [lsort -real -index 0 $sinks]
    set far {}
    foreach sink $sinks {
      if {[lindex $sink 0] > $reach} {
        lappend far $sink
      }
    }
    if {[llength $far] == 0} {
      set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    }
    if {[llength $far] == [llength $sinks]} {
      set far [lrange $sinks 1 end]
    }
    if {[llength $far] == 0} {
      puts "path fix: clock leaf $name has one register, left"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    set feed [[$leaf findITerm A] getNet]
    set branch_net [odb::dbNet_create $block clk_fix_net_$index]
    $branch_net setSigType [$net getSigType]
    set sibling [odb::dbInst_create $block [$leaf getMaster] clk_fix_$index]
    $sibling setLocation $cx $cy
    $sibling setPlacementStatus PLACED
    [$sibling findITerm A] connect $feed
    [$sibling findITerm Y] connect $branch_net
    foreach sink $far {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $branch_net
    }
    dict set nets $name $net
    dict set nets [$feed getName] $feed
    puts [format "path fix: clock leaf %s (%s), %d of %d registers moved to a %s beside it on %s at %.1f %.1f um" \
      $name $leaf_master [llength $far] [llength $sinks] $leaf_master [$feed getName] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    incr index
  }
  puts "path fix: $index clock leaves split"
  return $nets
}

# registers below a clock net (clock_registers), as a dict of CLK pin names as timing reports print them
proc path_fix_registers {net registers_name} {
  upvar $registers_name registers
  set found {}
  clock_registers $net found
  foreach pin $found {
    dict set registers [string map {\\[ [ \\] ]} $pin] 1
  }
}

# Delay chains late at FF, read before any change: each chain of delay buffers (clk_core_delay_*)
# whose registers' mean early arrival (the fast corner) stands more than 38 ps after the mean of all
# the registers of clk_core. The second round trimmed the chains at SS, where the head register's
# cluster c0 was 11.8 ps after the mean, but sign-off put it 45.7 ps after the mean at FF (70.0 ps on
# its worst register, against the port window of 50 ps); the flow's early derate reads that as about
# 42 ps, and the next chain, 37.2 ps at FF in sign-off, as about 35. Such a chain loses its last delay
# buffer (24 ps at SS, as in the clock trim), its only one in c0's case. Returns {chains registers}: the
# last buffers to remove, and the CLK pins that so come earlier.
proc path_fix_late_chains {block} {
  set limit 38.0
  set all {}
  path_fix_registers [[$block findBTerm clk_core] getNet] all
  set sum 0.0
  dict for {pin flag} $all {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_min_rise]}]
  }
  set mean [expr {$sum / [dict size $all]}]
  puts [format "path fix: %d registers on clk_core, mean early arrival %.1f ps" [dict size $all] $mean]
  set chains {}
  set early {}
  foreach chain [clock_delay_chains $block] {
    set last [lindex $chain end]
    set registers {}
    path_fix_registers [[$last findITerm Y] getNet] registers
    if {[dict size $registers] == 0} continue
    set sum 0.0
    dict for {pin flag} $registers {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_min_rise]}]
    }
    set late [expr {$sum / [dict size $registers] - $mean}]
    if {$late <= $limit} continue
    lappend chains $last
    set early [dict merge $early $registers]
    puts [format "path fix: chain of %s, %d registers %.1f ps late at FF, loses its last delay buffer" \
      [$last getName] [dict size $registers] $late]
  }
  return [list $chains $early]
}

# the last delay buffer of each late chain removed, its loads moved to the net that drove it
proc path_fix_trim {chains} {
  set nets {}
  foreach inst $chains {
    puts "path fix: [$inst getName] removed"
    set feed [clock_remove_buffer $inst]
    dict set nets [$feed getName] $feed
  }
  return $nets
}

# The top's seventh round (PATH_FIX_INPUTS_ONLY) makes only the input chain bypasses, with the hold
# margin that PATH_FIX_HOLD_MARGIN gives.
if {[info exists ::env(PATH_FIX_INPUTS_ONLY)]} {
  set ::path_fix_leaves {}
  set ::path_fix_chains {}
  set ::path_fix_early {}
} else {
  set ::path_fix_leaves [path_fix_slow_leaves]
  lassign [path_fix_late_chains [ord::get_db_block]] ::path_fix_chains ::path_fix_early
}
set ::path_fix_nets [path_fix_inputs [ord::get_db_block] $::path_fix_early]
set ::path_fix_nets [dict merge $::path_fix_nets [path_fix_clock_leaves [ord::get_db_block] $::path_fix_leaves]]
set ::path_fix_nets [dict merge $::path_fix_nets [path_fix_trim $::path_fix_chains]]
