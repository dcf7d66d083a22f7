# Top closure: the routed top's last repairs on its extracted parasitics
# The top's own form of flow/closure.tcl. It reads the partitions' routed views, brings late port registers
# back to the mean of their clock, repairs clock-pin slew and setup as well as slew and hold, and routes
# again what it changed.
set level dfu
source build/$level/vars.tcl

# From the clock tree on, the top reads the partitions' routed views: their clock pin loads one buffer and
# their arcs carry the partitions' own tree. vars.tcl, written at synthesis, names the placed views, whose
# clock pin carries every register of the partition.
foreach var {SLOW_LIB_FILES FAST_LIB_FILES} {
  set ::env($var) [string map {/views/placed/ /views/routed/} $::env($var)]
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db build/$level/6_final.odb
read_sdc build/$level/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef build/$level/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir build/$level/closure
report_wns
report_tns

# cells as routed, and the fillers they left room for
set before {}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict set fillers $master 1
    continue
  }
  dict set before [$inst getName] [list $master [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# port registers
# The specification holds the registers on port paths within 50 ps of their clock's mean arrival. They are
# found as the ends of paths from the data inputs and the starts of paths to the outputs.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}
# Forward from each data input through buffers and logic to the registers' inputs, and back from each
# output to the registers that drive it.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match clk* $name] || [string match rst* $name] || $name in {scan_en test_mode}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_macro $inst]} continue
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward != [$other isOutputSignal]} continue
          set next [$other getNet]
          if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
          if {[$next getSigType] eq "POWER" || [$next getSigType] eq "GROUND"} continue
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  set clocked {}
  foreach name [dict keys $registers] {
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] == 1} {
      dict set clocked $name [get_name $clocks]
    }
  }
  return $clocked
}
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# clock tree edits, each on a clock buffer's input or a register's clock pin
proc driver_of {iterm} {
  set net [$iterm getNet]
  set output [$net getFirstOutput]
  return [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
}
proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}
proc clock_input {inst} {
  return [$inst findITerm [expr {[is_register $inst] ? "CLK" : "A"}]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc subtree_registers {inst} {
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[is_register $sink] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$sink getName]
    } elseif {[is_clock_buffer $sink] || [string match ICG* [[$sink getMaster] getName]]} {
      lappend found {*}[subtree_registers $sink]
    }
  }
  return $found
}
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A sink moves up one level of the tree: from a buffer's output to that buffer's input, which skips the
# buffer's delay. A sink left more than 60 um from its new driver gets a repeater halfway.
set ::lifted 0
set ::lifted_nets {}
proc lift {inst} {
  set iterm [clock_input $inst]
  set buffer [driver_of $iterm]
  if {![is_clock_buffer $buffer]} {
    return 0
  }
  set upper [[$buffer findITerm A] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL"} {
    return 0
  }
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  set lower [$iterm getNet]
  dict set ::lifted_nets [$lower getName] $lower
  dict set ::lifted_nets [$upper getName] $upper
  $iterm disconnect
  $iterm connect $upper
  lassign [location $inst] x y
  lassign [location [$upper_driver getInst]] dx dy
  set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
  if {$distance > 60} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name closure_lift_$::lifted -net_name closure_lift_net_$::lifted \
      -location [list [ord::dbu_to_microns [expr {($x + $dx) / 2}]] [ord::dbu_to_microns [expr {($y + $dy) / 2}]]]
  }
  puts [format "closure: %s lifted above %s, %.0f um from its driver" [$inst getName] [$buffer getName] $distance]
  incr ::lifted
  return 1
}

# late port registers
# The tree reaches a few port registers far from its taps late: the reference input's slice at the left
# edge, 175 um from its branch, was 100 ps behind the mean. Each round takes the late registers by clock
# branch. Where they fill at least three quarters of a branch, the highest such branch moves up a level,
# else the late registers move up alone; a branch moves at most one level a round. Registers more than
# 20 ps behind the mean count as late, since the moved clock wires are timed without their parasitics
# until they are routed again; a clock whose latest port register is within 40 ps is left as it is.
for {set round 0} {$round < 4} {incr round} {
  set registers [port_registers]
  set arrivals {}
  dict for {name clock} $registers {
    dict set arrivals $name [clock_arrival [$block findInst $name]]
  }
  set means {}
  foreach clock [lsort -unique [dict values $registers]] {
    set values {}
    dict for {name clock_of} $registers {
      if {$clock_of eq $clock} {
        lappend values [dict get $arrivals $name]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  set latest {}
  dict for {name clock} $registers {
    set behind [expr {[dict get $arrivals $name] - [dict get $means $clock]}]
    if {![dict exists $latest $clock] || $behind > [dict get $latest $clock]} {
      dict set latest $clock $behind
    }
  }
  set late {}
  dict for {name clock} $registers {
    if {[dict get $latest $clock] > 40 && [dict get $arrivals $name] - [dict get $means $clock] > 20} {
      dict set late $name 1
    }
  }
  puts "closure: round $round, [dict size $registers] port registers, [dict size $late] more than 20 ps behind their clock's mean"
  if {[dict size $late] == 0} break
  set groups {}
  foreach name [dict keys $late] {
    set leaf [driver_of [[$block findInst $name] findITerm CLK]]
    if {$leaf ne "NULL"} {
      dict lappend groups [$leaf getName] $name
    }
  }
  set moved 0
  set lifted_nodes {}
  dict for {leaf names} $groups {
    set node [$block findInst $leaf]
    set share [expr {[llength $names] / double([llength [subtree_registers $node]])}]
    if {$share < 0.75 || ![is_clock_buffer $node]} {
      foreach name $names {
        if {[dict exists $lifted_nodes $name]} continue
        dict set lifted_nodes $name 1
        incr moved [lift [$block findInst $name]]
      }
      continue
    }
    while {1} {
      set parent [driver_of [$node findITerm A]]
      if {![is_clock_buffer $parent]} break
      set below [subtree_registers $parent]
      set count 0
      foreach name $below {
        if {[dict exists $late $name]} {
          incr count
        }
      }
      if {$count < 0.75 * [llength $below]} break
      set node $parent
    }
    set covered 0
    foreach name [subtree_registers $node] {
      if {[dict exists $lifted_nodes $name]} {
        set covered 1
      }
    }
    if {$covered} continue
    foreach name [subtree_registers $node] {
      dict set lifted_nodes $name 1
    }
    incr moved [lift $node]
  }
  if {$moved == 0} break
}

# partitions' clock pins
# The top's tree reaches the partitions' clock pins well ahead of the top's own registers, since each
# partition's tree adds its own insertion delay; the paths from the top's configuration registers and scan
# ports into a lane's pins then missed setup by up to 41 ps. Such a partition's clock pin gets buffers in
# front of it, one at a time, until setup into it has 15 ps to spare, as long as hold into it keeps 25 ps.
proc worst_into {inst delay} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set delayed 0
foreach inst [$block getInsts] {
  if {![is_macro $inst] || [[$inst getMaster] getName] ni {dfu_lane dfu_fusion}} continue
  set clock_iterm [$inst findITerm clk_core]
  set box [$clock_iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set count 0} {$count < 4} {incr count} {
    set setup [worst_into $inst max]
    set hold [worst_into $inst min]
    puts [format "closure: %s setup into %.1f ps, hold into %.1f ps" [$inst getName] $setup $hold]
    if {$setup >= 15 || $hold < 25 + 25} break
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk_core] \
      -buffer_name closure_partition_delay_$delayed -net_name closure_partition_delay_net_$delayed -location [list $x $y]
    incr delayed
  }
}

# clock-pin slew
# A register far from its leaf buffer sees a slow edge at the end of the wire (153 ps at typical against a
# 60 ps limit on a noc register 115 um from its buffer). Such a pin gets a repeater halfway.
set repeated 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![is_register $inst]} continue
  if {[get_property $pin slew_max] <= 70} continue
  set driver [driver_of [$inst findITerm CLK]]
  if {$driver eq "NULL"} continue
  lassign [location $inst] x y
  lassign [location $driver] dx dy
  if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] <= 60} continue
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
    -buffer_name closure_slew_$repeated -net_name closure_slew_net_$repeated \
    -location [list [ord::dbu_to_microns [expr {($x + $dx) / 2}]] [ord::dbu_to_microns [expr {($y + $dy) / 2}]]]
  puts "closure: repeater ahead of [get_full_name $pin]"
  incr repeated
}

# slew, setup and hold on extracted parasitics
# Setup misses at the routed top are tens of picoseconds on a few paths into the lanes' ports; hold keeps
# the partitions' margin of 8 ps.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
report_wns
report_tns
# Only cells that kept their size stay where they are; resized ones may need a new place.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets of the new, resized and moved cells, and of the moved clock pins, are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $::lifted_nets {
  dict set changed $name $net
}

# The router stops on a pin whose access the surrounding routes block (DRT-1231), so the nets of every
# cell within 1 um of a cell on a rerouted net are routed again as well.
set bucket [ord::microns_to_dbu 5.0]
set margin [ord::microns_to_dbu 1.0]
set grid {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set touched {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] [$iterm getInst]
  }
}
set around $changed
dict for {name inst} $touched {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  set row [expr {[$box yMin] / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $grid $key]} continue
      foreach other [dict get $grid $key] {
        if {[[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
        if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
            dict set around [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $around {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets changed, [dict size $around] routed again"
if {[info exists ::env(CLOSURE_DRY_RUN)]} {
  exit
}
global_route -end_incremental

detailed_route -droute_end_iter 64 -verbose 0 -output_drc build/$level/closure/drc.rpt

# fill and supplies
filler_placement [dict keys $fillers]
global_connect
check_placement

write_db build/$level/closure/6_1_fill.odb
write_sdc build/$level/closure/6_1_fill.sdc
