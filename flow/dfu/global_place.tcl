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

# fill port slice beside the fill pins
# The fill pins enter on M6 across lane 1 and reach the spine at lane 1's height. The fill port's gated
# slice (its head and spare registers and their two clock gates) joins lane 1's port group, so it stands
# in the spine's west half level with lane 1: placed freely (dfu-15's first placement), its registers
# spread over 260 um of the spine's height, the input paths from the pins ran up to 620 um through the
# margins and channels (setup -297 ps at SS after routing) and the slice's two trees reached its
# registers 145 ps apart. One group serves both, since the placer spreads each group over its region on
# its own.
set group [$block findGroup lane_port1]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "u_fill_distribution.u_port_slice." $name] == 0 || [string first "u_fill_distribution.head_beat" $name] == 0} {
    $group addInst $inst
    incr members
  }
}
if {$members < 614} {
  error "only $members cells of the fill port slice found"
}
puts "fill port slice in lane_port1: $members cells"

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# The detailed placer keeps a region's rows for its members alone, and the lane port regions span the
# spine's halves, where 1,915 other cells then found no place. Once placed, the copies stay near their
# lanes without them.
foreach region [$block getRegions] {
  if {[string match lane_port* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

write_db build/$level/3_1_global_place.odb
