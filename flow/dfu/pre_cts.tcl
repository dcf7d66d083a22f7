source [file join [file dirname [info script]] .. pre_cts.tcl]

# clock routing layers
# The top's clock wires run hundreds of microns between partitions that block M1 to M5 or M6 beneath
# them. Held to M4 and above, as the tree's wire estimate assumes, they keep the arrival at global
# route within reach of the built tree, where on M2 and M3 the hold misses grew threefold.
set_routing_layers -clock M4-M7

# clk_core trunk and branches
# The clock enters at the south edge under the spine. A trunk of large buffers runs up the spine's middle
# to a tap at the die's centre, and branches from the tap reach the five partitions' clock pins and the
# roots of the top's register groups. The tree builder works below the group roots and clock gates only,
# and the hook after the tree sets each branch's latency by whole buffers at the tap.
set block [ord::get_db_block]
set ::clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::spacing 60.0
set core_net [$block findNet clk_core]
set port [$block findBTerm clk_core]
if {$core_net eq "NULL" || $port eq "NULL"} {
  error "clock: no clk_core port and net"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}
# buffers at most one spacing apart along a path of corners, the first at its start and the last at its end
# The first buffer stands at the start, so the net it hangs on stays short and the delay buffers set
# ahead of it later see the same load.
proc branch {name corners input} {
  lassign [lrange $corners 0 1] x0 y0
  set net [clock_buffer ${name}_0 $x0 $y0 $input]
  set index 1
  foreach {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 1.0} continue
    set steps [expr {max(1, int(ceil($length / $::spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set net [clock_buffer ${name}_$index $x $y $net]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# the spine's middle and the tap
set lane0 [[$block findInst u_lane0] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set spine_left [microns [$lane0 xMax]]
set spine_right [microns [$lane2 xMin]]
set spine_x [expr {($spine_left + $spine_right) / 2}]
set die [$block getDieArea]
set tap_y [expr {[microns [$die yMax]] / 2}]
set port_box [$port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [$port_box yMax]]

# sinks by branch
# Partition pins keep a branch each, and so does each clock gate of 64 registers or more (the gated port
# slices). Every other register and clock gate falls into a cluster of the die: the spine in bands of 60 um
# (the buffer spacing), and the margins and channels west and east of it in squares of 60 um. dfu-8 had
# five groups, whose roots stood at their sinks' centre: the west group's root fell inside fusion's
# outline and its tree reached the fused and visibility slices at the die edge about 60 ps after its mean,
# which put those port registers outside the clocks check's window. With a branch a cluster, each
# cluster's mean is set to the target on its own.
set partition_pins {}
set gate_pins {}
set loose {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 64} {
      dict set gate_pins [$inst getName] $iterm
      continue
    }
  }
  lassign [$iterm getAvgXY] found x y
  lappend loose [list $iterm [microns $x] [microns $y]]
}
if {[dict size $partition_pins] != 5} {
  error "clock: [dict size $partition_pins] partition clock pins on clk_core, expected 5"
}
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# clusters of sinks ({iterm x y} each): cells of a grid whose columns follow the spine's edges, with
# clusters of fewer than eight sinks joined to the nearest other cluster
proc clusters {members} {
  set size 60.0
  set cells {}
  foreach member $members {
    lassign $member iterm x y
    if {$x < $::spine_left} {
      set column [expr {-1 - int(($::spine_left - $x) / $size)}]
    } elseif {$x > $::spine_right} {
      set column [expr {1 + int(($x - $::spine_right) / $size)}]
    } else {
      set column 0
    }
    dict lappend cells "$column,[expr {int($y / $size)}]" $member
  }
  set result [dict values $cells]
  while {[llength $result] > 1} {
    set small -1
    for {set i 0} {$i < [llength $result]} {incr i} {
      if {[llength [lindex $result $i]] < 8} {
        set small $i
        break
      }
    }
    if {$small < 0} break
    lassign [centre [lindex $result $small]] sx sy
    set nearest -1
    set best 0.0
    for {set i 0} {$i < [llength $result]} {incr i} {
      if {$i == $small} continue
      lassign [centre [lindex $result $i]] cx cy
      set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
      if {$nearest < 0 || $distance < $best} {
        set nearest $i
        set best $distance
      }
    }
    lset result $nearest [concat [lindex $result $nearest] [lindex $result $small]]
    set result [lreplace $result $small $small]
  }
  return $result
}
proc centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
# a cluster's root stands on the sink nearest its centre, which is never inside a partition
proc root {members} {
  lassign [centre $members] cx cy
  set best ""
  set distance 0.0
  foreach member $members {
    set d [expr {abs([lindex $member 1] - $cx) + abs([lindex $member 2] - $cy)}]
    if {$best eq "" || $d < $distance} {
      set best [lrange $member 1 2]
      set distance $d
    }
  }
  return $best
}
set ::spine_left $spine_left
set ::spine_right $spine_right

# trunk
set tap_net [branch clk_core_trunk [list $port_x $port_y $spine_x [expr {$port_y + 20}] $spine_x $tap_y] $core_net]

# partition branches
# Each runs up or down the spine's middle and then across to the pin, whose last buffer stands beside it.
dict for {name iterm} $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set side [expr {$x < $spine_x ? 4.0 : -4.0}]
  set net [branch clk_core_$name [list $spine_x $tap_y $spine_x $y [expr {$x + $side}] $y] $tap_net]
  $iterm connect $net
  puts [format "clock: %s pin at %.1f %.1f um" $name $x $y]
}

# paths clear of the partitions
# A branch leaves the spine at its sink's height, unless that run would cross a partition: then it turns
# along the nearest channel or die margin whose run is clear, and reaches the sink from there. A buffer
# set over a partition is legalized to its edge, which left one wire of about 150 um across fusion in
# trial dfu-6 (126 ps at FF and 136 at SS): a wire's delay does not shrink at the fast corner as the
# partitions' cell-built trees do, so that branch came about 60 ps late at FF against fusion's registers
# and left hold misses of 120 ps on the fused slice.
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
proc run_is_clear {x0 x1 y} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  foreach box $::partition_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y > $by0 - 1.0 && $y < $by1 + 1.0 && $right > $bx0 && $left < $bx1} {
      return 0
    }
  }
  return 1
}
proc rise_is_clear {x y0 y1} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $::partition_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 - 1.0 && $x < $bx1 + 1.0 && $high > $by0 && $low < $by1} {
      return 0
    }
  }
  return 1
}
proc path_is_clear {corners} {
  foreach {x0 y0} [lrange $corners 0 1] break
  foreach {x1 y1} [lrange $corners 2 end] {
    if {abs($y1 - $y0) < 0.01 && ![run_is_clear $x0 $x1 $y0]} {
      return 0
    }
    if {abs($x1 - $x0) < 0.01 && ![rise_is_clear $x0 $y0 $y1]} {
      return 0
    }
    set x0 $x1
    set y0 $y1
  }
  return 1
}
proc path_length {corners} {
  set length 0.0
  foreach {x0 y0} [lrange $corners 0 1] break
  foreach {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $length
}
# the shortest clear path of one or two corners from x0 y0 to x y: upright first, across first, or by a
# channel or margin beside a partition
proc clear_path {x0 y0 x y} {
  set candidates [list [list $x0 $y0 $x0 $y $x $y] [list $x0 $y0 $x $y0 $x $y]]
  foreach box $::partition_boxes {
    foreach channel_y [list [expr {[lindex $box 1] - 3.0}] [expr {[lindex $box 3] + 3.0}]] {
      lappend candidates [list $x0 $y0 $x0 $channel_y $x $channel_y $x $y]
    }
    foreach channel_x [list [expr {[lindex $box 0] - 3.0}] [expr {[lindex $box 2] + 3.0}]] {
      lappend candidates [list $x0 $y0 $channel_x $y0 $channel_x $y $x $y]
    }
  }
  set best ""
  foreach candidate $candidates {
    if {![path_is_clear $candidate]} continue
    if {$best eq "" || [path_length $candidate] < [path_length $best]} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    puts [format "clock: no clear path from %.1f %.1f to %.1f %.1f um, the branch runs straight" $x0 $y0 $x $y]
    return [list $x0 $y0 $x0 $y $x $y]
  }
  return $best
}

# gated port slices
# A branch reaches each gate, and below it a branch reaches each cluster of its registers. In dfu-8 the
# fill port's head register (307 registers under one gate) lay in the 13 um margins west and south of
# lane 1, over 188 x 278 um, and its one tree clocked them from 703 to 959 ps at SS.
set gate_index 0
set leaf_nets {}
dict for {name iterm} $gate_pins {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set net [branch clk_core_gate$gate_index [clear_path $spine_x $tap_y $x $y] $tap_net]
  $iterm connect $net
  set gated [[[$block findInst $name] findITerm GCLK] getNet]
  set members {}
  foreach sink [$gated getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [$sink getAvgXY] found sx sy
    lappend members [list $sink [microns $sx] [microns $sy]]
  }
  foreach member $members {
    [lindex $member 0] disconnect
  }
  set index 0
  foreach cluster [clusters $members] {
    lassign [root $cluster] rx ry
    set leaf [branch clk_core_gate${gate_index}_c$index [clear_path $x $y $rx $ry] $gated]
    foreach member $cluster {
      [lindex $member 0] connect $leaf
    }
    lappend leaf_nets [$leaf getName]
    incr index
  }
  puts [format "clock: gate%d is %s at %.1f %.1f um, %d registers in %d clusters" $gate_index $name $x $y \
    [llength $members] $index]
  incr gate_index
}

# register clusters
# The clusters' branches leave a second tap, clk_core_registers, beside the first. The clusters need
# 300 to 450 ps of delay to meet the partitions' insertion, and the part that all of them need is set
# after the tree as one chain ahead of the second tap, which paths between clusters then share: a path
# between two clusters with chains of their own from the tap had about 600 ps of clock path apart,
# whose 5% derates, early and late, cost it about 60 ps of hold and setup (trial dfu-10, with 3,513
# hold buffers after the tree).
set registers_tap [clock_buffer clk_core_registers $spine_x $tap_y $tap_net]
set root_nets {}
set index 0
foreach cluster [clusters $loose] {
  lassign [root $cluster] x y
  set net [branch clk_core_c$index [clear_path $spine_x $tap_y $x $y] $registers_tap]
  foreach member $cluster {
    [lindex $member 0] connect $net
  }
  lappend root_nets [$net getName]
  puts [format "clock: cluster c%d, %d sinks, root at %.1f %.1f um" $index [llength $cluster] $x $y]
  incr index
}

# gated nets
# Every clock gate's output gets a tree of its own, so each is listed for the tree builder with the cluster
# roots, the gated slices' cluster roots (in place of their gates' nets, which now drive those branches)
# and the other clocks' port nets.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $gate_pins [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}
puts "clock: [llength $gated_nets] gated nets: [join [lsort $gated_nets] {, }]"
set other_nets {}
foreach name {clk_noc clk_apb} {
  set net [[$block findBTerm $name] getNet]
  lappend other_nets [$net getName]
}
global_connect
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $root_nets $leaf_nets $gated_nets $other_nets] " "]}"
