source flow/open.tcl
read_db build/$level/2_5_pdn.odb
read_sdc constraints/${level}_flow.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NoC link stages at the spine's ends
# Each link register stands at the edge of its port: the data's first stage and the returned credit's
# last at the south end, the data's last stage and the credit's first at the north end. The 909 ps cycle
# then spans the die between the stages, and each port path stays short.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine_left [[[$block findInst u_lane0] getBBox] xMax]
set spine_right [[[$block findInst u_lane2] getBBox] xMin]
set depth [ord::microns_to_dbu $::env(CHANNEL_WIDTH)]
set ends [list \
  south [$core yMin] [expr {[$core yMin] + $depth}] {u_noc_link.noc_stage1_data* u_noc_link.noc_stage1_valid* noc_s_credit*} \
  north [expr {[$core yMax] - $depth}] [$core yMax] {noc_n_data* noc_n_valid* u_noc_link.noc_stage1_credit*}]
foreach {end bottom top patterns} $ends {
  set region [odb::dbRegion_create $block noc_$end]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $spine_left $bottom $spine_right $top
  set group [odb::dbGroup_create $region noc_$end]
  set members 0
  foreach pattern $patterns {
    foreach inst [get_cells $pattern] {
      $group addInst [sta::sta_to_db_inst $inst]
      incr members
    }
  }
  puts "noc_$end: $members registers"
}

# lane port copies beside their lanes
# Each lane's copy of the registers toward it stands in the spine's half next to that lane's pin edge,
# level with the lane, so the four copies don't share one place in the middle of the die.
set spine_middle [expr {($spine_left + $spine_right) / 2}]
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  if {$lane < 2} {
    set left $spine_left
    set right $spine_middle
  } else {
    set left $spine_middle
    set right $spine_right
  }
  set region [odb::dbRegion_create $block lane_port$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
  set group [odb::dbGroup_create $region lane_port$lane]
  set members 0
  set prefix "g_lane_port\\\[$lane\\\].u_lane_port."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no registers of lane $lane's port"
  }
  puts "lane_port$lane: $members registers"
}

# fill port slice in the spine beside lane 1
# The fill port's gated slice (its head and spare registers, their two clock gates and the gate that
# drives each register's data input) joins lane 1's port group, so it stands in the spine's west half
# level with lane 1, and the fill inputs cross lane 1 on M6 to reach it, as the floorplan plan has them.
# In dfu-15's first placement, unconstrained, the slice's registers spread over 260 um of the spine's
# height and the input paths ran up to 620 um through the margins and channels (setup -297 ps at SS
# after routing, the slice's two trees 145 ps apart). In its second, with the registers alone in this
# group, the head register's input gates went to the margin south of lane 1 beside the control logic
# (setup -278.6 ps at global route); the gates are members here. In its third to sixth, with the slice
# in the 10.8 um margin west of lane 1 beside the pins, the hold buffers that the short input paths then
# need filled that margin to 59 and 64% in the pins' span (3,035 of them in the sixth), and the pins' own nets overflowed the
# global route there.
set group [$block findGroup lane_port1]
set registers 0
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "u_fill_distribution.u_port_slice." $name] == 0 || [string first "u_fill_distribution.head_beat" $name] == 0} {
    lappend members $inst
    if {[$inst findITerm D] ne "NULL"} {
      incr registers
      set net [[$inst findITerm D] getNet]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock] && [$driver findITerm D] eq "NULL" && $driver ni $members} {
          lappend members $driver
        }
      }
    }
  }
}
if {$registers < 614} {
  error "only $registers registers of the fill port slice found"
}
# the other loads of the fill inputs (the valid input's gate into the port's control), so every fill
# input's loads stand in the spine, where its receiving buffer is put after placement
foreach bterm [$block getBTerms] {
  if {[string match fill_t* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] ni $members} {
        lappend members [$iterm getInst]
      }
    }
  }
}
foreach inst $members {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
puts "fill port slice in lane_port1: $registers registers, [llength $members] cells"

# lane 0's fill slice beside its pins
# The fill distribution's slice toward lane 0 (the registers behind its clock gate, the gate, and the
# gates that drive the lane's fill pins) stands in the spine's west half level with those pins. Placed
# freely it gathered below lane 0, at the mouth of the channel between fusion and lane 0, where the
# point unit's delay lines stand too, and its nets into the lane's lowest pins overflowed the global
# route there (dfu-15's third and fourth placements). The other lanes' slices stay free: placed along
# their lanes' pin edges all four, the head register's nets overflowed the margin west of lane 1
# (dfu-15's fifth placement).
set lane0 [$block findInst u_lane0]
set pins {}
foreach iterm [$lane0 getITerms] {
  if {[string match {fill_data*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend pins $iterm
  }
}
if {[llength $pins] < 272} {
  error "only [llength $pins] of lane 0's fill pins connected"
}
set low 1e12
set high -1e12
foreach iterm $pins {
  set box [$iterm getBBox]
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
set margin [ord::microns_to_dbu 15]
set region [odb::dbRegion_create $block fill_lane0]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $spine_left [expr {int($low) - $margin}] $spine_middle [expr {int($high) + $margin}]
set group [odb::dbGroup_create $region fill_lane0]
set gate [$block findInst {u_fill_distribution.g_lane\[0\].u_lane_gate.u_icg}]
if {$gate eq "NULL"} {
  error "no clock gate of lane 0's fill slice"
}
set members [list $gate]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$inst getGroup] eq "NULL"} {
    lappend members $inst
  }
}
set slice [expr {[llength $members] - 1}]
if {$slice < 300} {
  error "only $slice registers behind lane 0's fill slice gate"
}
foreach iterm $pins {
  foreach other [[$iterm getNet] getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && ![[$driver getMaster] isBlock] && [$driver getGroup] eq "NULL" && $driver ni $members} {
      lappend members $driver
    }
  }
}
foreach inst $members {
  $group addInst $inst
}
puts "fill_lane0: $slice registers, [llength $members] cells, y [ord::dbu_to_microns [expr {int($low) - $margin}]] to [ord::dbu_to_microns [expr {int($high) + $margin}]] um"

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# The detailed placer keeps a region's rows for its members alone, and the lane port regions span the
# spine's halves, where 1,915 other cells then found no place. Once placed, the copies stay near their
# lanes, and the fill port's slice beside its pins, without them.
foreach region [$block getRegions] {
  if {[string match lane_port* [$region getName]] || [$region getName] eq "fill_lane0"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# fill inputs across lane 1
# Each fill input's net gets a BUFx12f in the margin west of lane 1, level with its pin, and a BUFx4f
# beside its loads in the spine, so the wire across the lane joins two buffers only, runs on M6 at about
# its pin's height, and the hold buffers that the short input paths need are put on the receiving
# buffer's local net in the spine. Left to placement's repair, the nets were buffered where their trees
# crossed the lane and the legalizer moved those buffers into the margins round it, and the hold repair
# put BUFx2 ahead of the wire; the paths then ran about 420 to 600 um (dfu-15, seventh placement).
set lane1_box [[$block findInst u_lane1] getBBox]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set receiver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$driver_master eq "NULL" || $receiver_master eq "NULL"} {
  error "no BUFx12f or BUFx4f master"
}
# Timing-driven placement keeps the buffers that its repair put on these nets (dfu-15's "wire" buffers),
# which stand where the nets' trees cross lane 1 and move to the margins when legalized; they are
# removed first, so each input's net reaches its loads directly. A buffer of the synthesized netlist
# has a hierarchical name; those put by the repair have none.
proc fill_tree {net buffers_var nets_var loads_var} {
  upvar $buffers_var buffers $nets_var nets $loads_var loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [string first . [$inst getName]] < 0} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        fill_tree $out buffers nets loads
      }
    } else {
      lappend loads $iterm
    }
  }
}
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match fill_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  set nets {}
  set loads {}
  fill_tree $net buffers nets loads
  if {[llength $buffers] == 0} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach other $nets {
    odb::dbNet_destroy $other
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}
puts "fill inputs: $removed buffers of placement's repair removed"
set driver_x [expr {[$lane1_box xMin] / 2}]
set lane1_middle [expr {([$lane1_box xMin] + [$lane1_box xMax]) / 2}]
set crossings 0
set kept {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match fill_t* $port] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  # the loads east of lane 1's middle move to the receiving buffer; any west of it stay on the pin's net
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $lane1_middle} {
      lappend kept "$port:[[$iterm getInst] getName]"
      continue
    }
    lappend loads $iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $loads] == 0} {
    continue
  }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set suffix [string map {[ _ ] {}} $port]
  set driver [odb::dbInst_create $block $driver_master fill_cross_drv_$suffix]
  set receiver [odb::dbInst_create $block $receiver_master fill_cross_rcv_$suffix]
  set wire [odb::dbNet_create $block fill_cross_$suffix]
  set local [odb::dbNet_create $block fill_local_$suffix]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $local
  }
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $wire
  [$receiver findITerm A] connect $wire
  [$receiver findITerm Y] connect $local
  $driver setLocation [expr {int($driver_x)}] [expr {int($pin_y)}]
  $driver setPlacementStatus PLACED
  $receiver setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
  $receiver setPlacementStatus PLACED
  incr crossings
}
if {[llength $kept] > 0} {
  puts "fill input loads west of lane 1's middle, left on the pin's net: [llength $kept] ([lrange $kept 0 9])"
}
if {$crossings < 300} {
  write_db build/$level/3_1_global_place.failed.odb
  error "only $crossings fill inputs given their crossing buffers (database in 3_1_global_place.failed.odb)"
}
puts "fill inputs across lane 1: $crossings driver and receiver pairs"

write_db build/$level/3_1_global_place.odb
