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
# slices), whose own tree would otherwise put its registers far behind the rest. Other registers and clock
# gates fall into five groups: the spine north, middle and south of the tap (64 um either side of it for
# the middle), and everything west and east of the spine.
set partition_pins {}
set gate_pins {}
set groups {}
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
  set x [microns $x]
  set y [microns $y]
  if {$x < $spine_left} {
    set group west
  } elseif {$x > $spine_right} {
    set group east
  } elseif {$y > $tap_y + 64} {
    set group north
  } elseif {$y < $tap_y - 64} {
    set group south
  } else {
    set group middle
  }
  dict lappend groups $group [list $iterm $x $y]
}
if {[dict size $partition_pins] != 5} {
  error "clock: [dict size $partition_pins] partition clock pins on clk_core, expected 5"
}
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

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
proc clear_path {spine_x tap_y x y} {
  if {[run_is_clear $spine_x $x $y]} {
    return [list $spine_x $tap_y $spine_x $y $x $y]
  }
  set best ""
  foreach box $::partition_boxes {
    foreach channel_y [list [expr {[lindex $box 1] - 3.0}] [expr {[lindex $box 3] + 3.0}]] {
      if {![run_is_clear $spine_x $x $channel_y] || ![rise_is_clear $x $channel_y $y]} continue
      if {$best eq "" || abs($channel_y - $y) < abs($best - $y)} {
        set best $channel_y
      }
    }
  }
  if {$best eq ""} {
    puts [format "clock: no clear path from the spine to %.1f %.1f um, the branch runs straight" $x $y]
    return [list $spine_x $tap_y $spine_x $y $x $y]
  }
  puts [format "clock: path to %.1f %.1f um turns along %.1f um" $x $y $best]
  return [list $spine_x $tap_y $spine_x $best $x $best $x $y]
}

# gated port slices
set index 0
dict for {name iterm} $gate_pins {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set net [branch clk_core_gate$index [clear_path $spine_x $tap_y $x $y] $tap_net]
  $iterm connect $net
  puts [format "clock: gate%d is %s at %.1f %.1f um" $index $name $x $y]
  incr index
}

# register groups
set root_nets {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set net [branch clk_core_$group [clear_path $spine_x $tap_y $x $y] $tap_net]
  foreach member $members {
    [lindex $member 0] connect $net
  }
  lappend root_nets [$net getName]
  puts [format "clock: group %s, %d sinks around %.1f %.1f um" $group [llength $members] $x $y]
}

# gated nets
# Every clock gate's output gets a tree of its own, so each is listed for the tree builder with the group
# roots and the other clocks' port nets.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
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
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $root_nets $gated_nets $other_nets] " "]}"
