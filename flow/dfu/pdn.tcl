source flow/open.tcl
read_db build/$level/2_4_tapcell.odb

# supply nets, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# supply pin shapes of an instance on the die, in microns
proc supply_pins {inst name} {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "pdn: [$inst getName] has orientation $orient, which this stage does not handle"
  }
  set pins {}
  foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set left [ord::dbu_to_microns [$shape xMin]]
      set right [ord::dbu_to_microns [$shape xMax]]
      if {$orient eq "MY"} {
        lassign [list [expr {$x1 - $right}] [expr {$x1 - $left}]] left right
      } else {
        lassign [list [expr {$x0 + $left}] [expr {$x0 + $right}]] left right
      }
      lappend pins [list $left [expr {$y0 + [ord::dbu_to_microns [$shape yMin]]}] \
        $right [expr {$y0 + [ord::dbu_to_microns [$shape yMax]]}]]
    }
  }
  return $pins
}

# partition rows
# The sign-off drop check draws each partition pin's share of current at the pin's centre. A lane's
# vertical M5 pins all have their centre on the lane's centre line, and fusion's horizontal M6 pins on
# its vertical centre line, so the grid is laid out around those lines.
set lane_lines {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    dfu_lane {
      lassign [lindex [supply_pins $inst VDD] 0] left bottom right top
      lappend lane_lines [list [expr {($bottom + $top) / 2}] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
    dfu_fusion {
      set fusion $inst
      set fusion_bottom [ord::dbu_to_microns [$box yMin]]
      set fusion_top [ord::dbu_to_microns [$box yMax]]
    }
  }
}
set lane_centre [expr {[lindex $lane_lines 0 0] - [lindex $lane_lines 0 1]}]
set lane_height [expr {[lindex $lane_lines 0 2] - [lindex $lane_lines 0 1]}]
set south [lindex [lsort -real -index 0 $lane_lines] 0 0]
set north [lindex [lsort -real -index 0 $lane_lines] end 0]

# fusion's pin rows and centre line
set fusion_vdd [lsort -real -index 1 [supply_pins $fusion VDD]]
set fusion_vss [lsort -real -index 1 [supply_pins $fusion VSS]]
lassign [lindex $fusion_vdd 0] pin_left pin_bottom pin_right pin_top
foreach pin $fusion_vss {
  if {[lindex $pin 3] < $pin_bottom} {
    set gap [expr {([lindex $pin 3] + $pin_bottom) / 2}]
  }
}
set fusion_centre [expr {($pin_left + $pin_right) / 2}]

# M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin tracks track_step
set track_origin [ord::dbu_to_microns $track_origin]
set track_step [ord::dbu_to_microns $track_step]

# top grid
# Rails on M1 and M2 follow the top's rows, and vertical M5 straps tie them together in the spine, the
# channels and the APB region; the partitions block M5 under themselves. The M8 and M9 mesh spans the
# die above the partitions, and its M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 straps by row
# Each VSS and VDD pair leaves a 1.0 um gap, the least the kit allows between wide M8 straps, centred on
# a lane row's centre line or between fusion's VSS and VDD pins. The pairs repeat at the pins' 5.4 um
# pitch, and each row keeps its straps 1.0 um clear of fusion's outline.
set width 1.6
set spacing 1.0
set pitch 5.4
foreach row [list \
  [list $south $core_y [expr {$fusion_bottom - 1.0}]] \
  [list $gap $fusion_bottom $fusion_top] \
  [list $north [expr {$fusion_top + 1.0}] $core_top]] {
  lassign $row line low high
  set first [expr {$line - ($width + $spacing) / 2}]
  set first [expr {$first - floor(($first - $width / 2 - $low) / $pitch) * $pitch}]
  set count [expr {int(floor(($high - $first - 1.5 * $width - $spacing) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$first - $core_y}] -number_of_straps $count -starts_with GROUND
}

# M9 straps, a VDD strap and a VSS strap either side of fusion's centre line
set offset [expr {fmod($fusion_centre - 1.35 - $core_x, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch $pitch -offset $offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# A stack from M5 to M8 keeps to four rows, below the kit's maximum M6 width (0.64 um) and short
# enough to leave most M6 tracks open, and V8 spacing needs a cut pitch above pdngen's default.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lane supply
# A VSS band and a VDD band on M6 straddle the lane's centre line and cross every supply pin there.
# Their outer edges reach under the M8 straps, which take them up through single V6 and V7 cuts on every
# fourth M7 track, so three tracks in four stay open for the link over the lanes. Away from the centre
# line the M8 straps cross the pins every 5.4 um.
define_pdn_grid -name lane -macro -cells dfu_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lane -layer M6 -width 0.544 -spacing 0.072 -pitch $lane_height \
  -offset [expr {$lane_centre - (0.544 + 0.072) / 2}] -number_of_straps 1 -starts_with GROUND
add_pdn_connect -grid lane -layers {M5 M6} -cut_pitch {0.058 0.066}
add_pdn_connect -grid lane -layers {M6 M8} -split_cuts [list M7 [expr {4 * $track_step}]] -ongrid M7
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# fusion supply
# Groups of VDD and VSS M7 straps, one track wide so that each V6 cut fills its strap's width, cross the
# M6 pins and the M8 straps. Thirteen pairs sit on the centre line and five every 21.6 um along the pins.
define_pdn_grid -name fusion -macro -cells dfu_fusion -halo {1.0 1.0 1.0 1.0}
set fusion_left [ord::dbu_to_microns [[$fusion getBBox] xMin]]
set reach [expr {int(($pin_right - $pin_left) / 2 / 21.6)}]
for {set step -$reach} {$step <= $reach} {incr step} {
  set pairs [expr {$step == 0 ? 13 : 5}]
  set first [expr {$fusion_centre + 21.6 * $step - $pairs * $track_step + $track_step / 2}]
  set first [expr {round(($first - $track_origin) / $track_step) * $track_step + $track_origin}]
  add_pdn_stripe -grid fusion -layer M7 -width 0.032 -spacing [expr {$track_step - 0.032}] \
    -pitch [expr {2 * $track_step}] -offset [expr {$first - $fusion_left}] -number_of_straps $pairs \
    -starts_with POWER
}
add_pdn_connect -grid fusion -layers {M6 M7} -cut_pitch 0.078
# pdngen ends a strap flush with the last M8 strap it crosses, so the arrays there keep clear of the
# M8 edges to leave V7 its M7 enclosure.
add_pdn_connect -grid fusion -layers {M7 M8} -cut_pitch 0.078 -max_rows 19

pdngen

# stacks onto the lanes' pins, one M8 pair in four
# Each stack from a lane's M5 pin to an M8 strap puts a pad 0.288 um tall on M6 over the lane. With a
# stack at every M8 strap (every 2.7 um of height) the global route took few signal nets over the lane
# on M6: in a probe on the placed top with every other signal net removed, 167 of the 308 fill inputs,
# each a two-pin net from a buffer west of lane 1 to one in the spine, went round lane 1, and 2 did with
# the pads over lane 1 removed, 12 with three pairs in four removed, and 168 with only the centre band's
# vias removed. So the stacks stay at the M8 pair nearest each lane's centre line, where the sign-off
# drop check draws the lane's current, and at every fourth pair from it (every 21.6 um), both nets of
# each kept pair; the centre band and its cuts stay whole.
proc stack_shape {box} {
  set height [expr {[$box yMax] - [$box yMin]}]
  if {![$box isVia]} {
    return [expr {[[$box getTechLayer] getName] eq "M6" && $height == 288}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
  return [expr {($layers in {M5-M6 M6-M7} && $height == 288) || ($layers eq "M7-M8" && $height == 1600)}]
}
set thinned 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "dfu_lane"} {
    continue
  }
  set box [$lane getBBox]
  set shapes {}
  set centres {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] \
            && [$shape yMax] <= [$box yMax] && [stack_shape $shape]} {
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
          lappend shapes [list $shape $centre]
          if {$centre ni $centres} {
            lappend centres $centre
          }
        }
      }
    }
  }
  # the M8 straps over the lane, in VSS and VDD pairs 2.6 um apart
  set centres [lsort -integer $centres]
  set pairs {}
  for {set i 0} {$i < [llength $centres]} {incr i} {
    set low [lindex $centres $i]
    set high [lindex $centres [expr {$i + 1}]]
    if {$high ne "" && $high - $low == 2600} {
      lappend pairs [list $low $high]
      incr i
    } else {
      error "an M8 strap over [$lane getName] at [ord::dbu_to_microns $low] um has no pair"
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  for {set i 0} {$i < [llength $pairs]} {incr i} {
    if {abs([lindex $pairs $i 0] + 1300 - $middle) < abs([lindex $pairs $nearest 0] + 1300 - $middle)} {
      set nearest $i
    }
  }
  set removed {}
  for {set i 0} {$i < [llength $pairs]} {incr i} {
    if {($i - $nearest) % 4 != 0} {
      lappend removed {*}[lindex $pairs $i]
    }
  }
  foreach item $shapes {
    lassign $item shape centre
    if {$centre in $removed} {
      odb::dbSBox_destroy $shape
      incr thinned
    }
  }
  puts "[$lane getName]: stacks kept at [expr {[llength $pairs] - [llength $removed] / 2}] of [llength $pairs] M8 pairs"
}
if {$thinned == 0} {
  error "no stack removed over the lanes"
}

# connectivity of both nets
# The platform gives M8 and M9 no resistance, which the grid check needs, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/2_5_pdn.odb
