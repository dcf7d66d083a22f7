set level $::env(LEVEL)
source build/$level/vars.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db build/$level/3_place.odb
}

set block [ord::get_db_block]
set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# utilization: cells, taps and macros over the core, within two points of the target
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(CORE_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%% against %s%%" $utilization $target]

# near-square core
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict outline [expr {$aspect > 0.95 && $aspect < 1.05}] [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]

# keep-outs: a halo of at least 1 um on every macro, and no cell inside one
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set intruders 0
set halos 0
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < 1.0} continue
  incr halos
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    set margin [ord::microns_to_dbu 1.0]
    if {[$box xMax] > [$outer xMin] - $margin && [$box xMin] < [$outer xMax] + $margin &&
        [$box yMax] > [$outer yMin] - $margin && [$box yMin] < [$outer yMax] + $margin} {
      incr intruders
    }
  }
}
verdict keep-outs [expr {$halos == [llength $macros] && $intruders == 0}] "$halos of [llength $macros] macros with a 1 um halo, $intruders cells inside one"

# pin sides
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side other
  }
  if {$level eq "lane"} {
    set expected east
  } elseif {[regexp {^(fused|vis)_} $name]} {
    set expected west
  } else {
    set expected east
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
}
verdict pin-sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

# macro orientation and pairing
# Buffer or parity 0 is MY and 1 is R0, the two face each other at one height, and the pairs stand
# where the floorplan puts them: the lane's on its west half, the fusion partition's within one M4 track
# of its north and south edges.
set faults {}
foreach macro $macros {
  if {![regexp {u_(bank_b|vis_l)(\d)_(k|b)(\d)} [$macro getName] -> kind first letter second]} {
    lappend faults "[$macro getName] unexpected"
    continue
  }
  if {$kind eq "bank_b"} {
    set side $first
    set partner_name [string map [list "_b${first}_" "_b[expr {1 - $first}]_"] [$macro getName]]
  } else {
    set side $second
    set partner_name [regsub {_b\d\.} [$macro getName] "_b[expr {1 - $second}]."]
  }
  set expected [expr {$side == 0 ? "MY" : "R0"}]
  if {[$macro getOrient] ne $expected} {
    lappend faults "[$macro getName] [$macro getOrient]"
  }
  set partner [$block findInst $partner_name]
  if {$partner eq "NULL"} {
    lappend faults "[$macro getName] has no partner"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "[$macro getName] outside the core"
  }
  set other [$partner getBBox]
  if {[$box yMin] != [$other yMin] || ($side == 0 && [$box xMax] >= [$other xMin])} {
    lappend faults "[$macro getName] does not face [$partner getName]"
  }
  if {$kind eq "bank_b" && [$box xMax] > [$core xMin] + [$core dx] / 2} {
    lappend faults "[$macro getName] on the pin side"
  }
  set track [ord::microns_to_dbu 0.048]
  if {$kind eq "vis_l" && [$core yMax] - [$box yMax] > $track && [$box yMin] - [$core yMin] > $track} {
    lappend faults "[$macro getName] off the north and south edges"
  }
}
verdict macros [expr {[llength $macros] == 8 && [llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

# routing layers: the flow's top layer is the specification's, and no pin lies above it
set limits [open signoff/$level.limits.toml]
regexp {top_layer = "(M\d)"} [read $limits] -> limit_layer
close $limits
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
verdict routing-layers [expr {$::env(MAX_ROUTING_LAYER) eq $limit_layer && $high == 0}] "flow up to $::env(MAX_ROUTING_LAYER), specification $limit_layer, $high pins above"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
