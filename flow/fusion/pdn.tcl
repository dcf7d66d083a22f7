source flow/open.tcl
read_db build/$level/2_4_tapcell.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows, vertical M5 straps tie them together, and horizontal M6 straps are
# the partition's supply pins, which the top reaches from above.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register file supply
# The register files' supply rails run on M4, and the M5 straps cross them.
define_pdn_grid -name register_file -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_file -layers {M4 M5}

pdngen

# register file strap pairs
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set rail_via [$block findVia VIA45_1_2_58_58]
set strap_via [$block findVia via5_6_120_288_1_2_58_322]
if {$rail_via eq "NULL" || $strap_via eq "NULL"} {
  error "pdn: the core grid's M4-M5 or M5-M6 via is missing"
}
set um [$block getDbUnitsPerMicron]
set pitch [expr {round(5.4 * $um)}]
set step [expr {$pitch / 5}]
set width [expr {round(0.12 * $um)}]
# the ground strap of a pair lies left of the supply strap, as in the core grid
set pair_offset [expr {round(0.192 * $um)}]
set pin_clearance [expr {round(1.0 * $um)}]
set edge_clearance [expr {round(0.2 * $um)}]

# the core grid's M5 straps and M6 straps, by net
foreach name {VDD VSS} {
  set straps5($name) {}
  set straps6($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq $m5} {
        lappend straps5($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq $m6} {
        lappend straps6($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set phase [expr {[lindex [lindex [lsort -integer -index 0 $straps5(VSS)] 0] 0] % $pitch}]

set grid_wire(VDD) [odb::dbSWire_create [$block findNet VDD] ROUTED]
set grid_wire(VSS) [odb::dbSWire_create [$block findNet VSS] ROUTED]
set counts {straps 0 rail_vias 0 strap_vias 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set orient [$inst getOrient]
  # The file's signal pins lie on its left edge in its own frame, so on the right edge when mirrored.
  switch $orient {
    R0 {
      set low [expr {$x0 + $pin_clearance}]
      set high [expr {$x1 - $edge_clearance}]
    }
    MY {
      set low [expr {$x0 + $edge_clearance}]
      set high [expr {$x1 - $pin_clearance}]
    }
    default {
      error "pdn: [$inst getName] has orientation $orient, which this stage does not handle"
    }
  }
  # the file's M4 rails in the block's frame
  foreach name {VDD VSS} {
    set rails($name) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $name} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m4} continue
          if {$orient eq "R0"} {
            set rx0 [expr {$x0 + [$geometry xMin]}]
            set rx1 [expr {$x0 + [$geometry xMax]}]
          } else {
            set rx0 [expr {$x1 - [$geometry xMax]}]
            set rx1 [expr {$x1 - [$geometry xMin]}]
          }
          lappend rails($name) [list $rx0 [expr {$y0 + [$geometry yMin]}] $rx1 [expr {$y0 + [$geometry yMax]}]]
        }
      }
    }
    if {[llength $rails($name)] == 0} {
      error "pdn: [$inst getName] has no $name rails on M4"
    }
  }
  # extra strap pairs
  # The core's M5 straps, 5.4 um apart, cross a register file once or twice per supply, and its 9 mA
  # then reach the M4 rails through a single 0.12 um strap (1.5% static drop against 1.0%). Pairs in the
  # core grid's phase at a fifth of its pitch, clear of the pin edge, feed every rail at six points or more.
  # pdngen's macro grid can't keep straps off one edge, so they are drawn here, before any signal is routed.
  set first [expr {(($low - $phase) / $step + 1) * $step + $phase}]
  for {set ground $first} {$ground + $pair_offset + $width <= $high} {incr ground $step} {
    if {($ground - $phase) % $pitch == 0} continue
    foreach name {VSS VDD} left [list $ground [expr {$ground + $pair_offset}]] {
      set right [expr {$left + $width}]
      set centre [expr {($left + $right) / 2}]
      set bottom $y0
      set top $y1
      set vias {}
      foreach strap $straps6($name) {
        lassign $strap sx0 sy0 sx1 sy1
        set sy [expr {($sy0 + $sy1) / 2}]
        if {$sx0 > $left || $sx1 < $right} continue
        if {$sy - 144 < $y0 || $sy + 144 > $y1} continue
        lappend vias $sy
      }
      if {[llength $vias] == 0} {
        error "pdn: no M6 $name strap above [$inst getName] at x $centre"
      }
      odb::dbSBox_create $grid_wire($name) $m5 $left $bottom $right $top STRIPE
      dict incr counts straps
      foreach sy $vias {
        odb::dbSBox_create $grid_wire($name) $strap_via $centre $sy STRIPE
        dict incr counts strap_vias
      }
      foreach rail $rails($name) {
        lassign $rail rx0 ry0 rx1 ry1
        if {$rx0 > $left || $rx1 < $right} continue
        odb::dbSBox_create $grid_wire($name) $rail_via $centre [expr {($ry0 + $ry1) / 2}] STRIPE
        dict incr counts rail_vias
      }
    }
  }
}
puts "pdn: [dict get $counts straps] M5 straps, [dict get $counts rail_vias] vias to the rails, [dict get $counts strap_vias] vias to M6"

write_db build/$level/2_5_pdn.odb
write_db build/$level/2_floorplan.odb
