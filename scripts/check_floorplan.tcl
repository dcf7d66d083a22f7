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
proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]

# The top has no utilization target and its outline follows the arrangement of the partitions.
if {$level ne "dfu"} {
  # utilization: cells, taps and macros over the core, within two points of the target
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
}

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

# partitions of the top: a 3 x 3 arrangement around the spine
# The west column holds lane 0, fusion and lane 1 from north to south, the east column lanes 2 and 3
# with the APB region between them. West lanes and fusion are R0, east lanes MY, fusion's east edge
# meets the spine, and the channels between partitions of a column are at most 12 um wide.
if {$level eq "dfu"} {
  set faults {}
  set boxes {}
  foreach {name master orientation} {u_lane0 dfu_lane R0 u_lane1 dfu_lane R0 u_lane2 dfu_lane MY u_lane3 dfu_lane MY u_fusion dfu_fusion R0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend faults "no $master $name"
      continue
    }
    if {![$inst isPlaced]} {
      lappend faults "$name not placed"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$name [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  verdict partition-orientation [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

  set faults {}
  set channels {}
  if {[dict size $boxes] == 5} {
    lassign [dict get $boxes u_lane0] lane0_left lane0_bottom lane0_right lane0_top
    lassign [dict get $boxes u_lane1] lane1_left lane1_bottom lane1_right lane1_top
    lassign [dict get $boxes u_lane2] lane2_left lane2_bottom lane2_right lane2_top
    lassign [dict get $boxes u_lane3] lane3_left lane3_bottom lane3_right lane3_top
    lassign [dict get $boxes u_fusion] fusion_left fusion_bottom fusion_right fusion_top
    if {$lane0_left != $lane1_left || $lane2_left != $lane3_left} {
      lappend faults "lanes of a column not aligned"
    }
    if {$lane0_bottom != $lane2_bottom || $lane1_bottom != $lane3_bottom} {
      lappend faults "north or south lanes not in one row"
    }
    if {$fusion_right != $lane0_right} {
      lappend faults "fusion's east edge off the spine"
    }
    if {!($lane1_top < $fusion_bottom && $fusion_top < $lane0_bottom)} {
      lappend faults "west column not lane 0, fusion, lane 1 from north to south"
    }
    if {!($lane3_top < $lane2_bottom)} {
      lappend faults "east column not lane 2 above lane 3"
    }
    if {!($lane0_right < $lane2_left)} {
      lappend faults "no spine between the columns"
    }
    foreach {label low high} [list "lane 1 to fusion" $lane1_top $fusion_bottom "fusion to lane 0" $fusion_top $lane0_bottom] {
      set width [microns [expr {$high - $low}]]
      lappend channels [format "%s %.2f um" $label $width]
      if {$width > 12.0 || $width < 0} {
        lappend faults [format "channel %s %.2f um" $label $width]
      }
    }
    set spine [list $lane0_right $lane2_left]
  } else {
    lappend faults "partitions missing"
    set spine {0 0}
  }
  verdict partition-arrangement [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]; channels [join $channels {, }]; spine [format %.2f [microns [expr {[lindex $spine 1] - [lindex $spine 0]}]]] um"

  # pin plan of the specification: ports, edge, layer
  set top_pins {
    {ref_* fill_*} west M6
    {fused_* vis_*} west M4
    {apb_* clk_apb rst_apb_n} east M4
    {noc_s_*} south M7
    {clk_core rst_core_n clk_noc scan_* test_mode} south M5
    {noc_n_*} north M7
  }

  # ports that stand beside a partition or the spine: ports, lower and upper bound, axis
  set beside {}
  if {[dict size $boxes] == 5} {
    set beside [list \
      {ref_* fill_*} $lane1_bottom $lane0_top y \
      {fused_* vis_*} $fusion_bottom $fusion_top y \
      {noc_*} $lane0_right $lane2_left x]
  }
}

# pin sides
set die [$block getDieArea]
set wrong {}
set wrong_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  if {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side other
  }
  if {$level eq "dfu"} {
    set expected ""
    foreach {patterns edge layer} $top_pins {
      if {![matches $patterns $name]} continue
      set expected $edge
      set pin_layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      if {$pin_layer ne $layer} {
        lappend wrong_layers "$name on $pin_layer"
      }
      break
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {patterns low high axis} $beside {
      if {![matches $patterns $name]} continue
      set position [expr {$axis eq "x" ? $centre_x : $centre_y}]
      if {$position < $low || $position > $high} {
        lappend wrong "$name away from its partition or the spine"
      }
    }
  } elseif {$level eq "lane"} {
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
if {$level eq "dfu"} {
  verdict pin-layers [expr {[llength $wrong_layers] == 0}] "[llength $wrong_layers] on another layer [lrange $wrong_layers 0 4]"
}

# macro orientation and pairing inside a partition
# Buffer or parity 0 is MY and 1 is R0, the two face each other at one height, and the pairs stand
# where the floorplan puts them: the lane's on its west half, the fusion partition's within one M4 track
# of its north and south edges.
if {$level ne "dfu"} {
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
}

# scan chains
# Every flop is a scan flop with SE on scan_en and SI on a chain, each scan_in[i] reaches scan_out[i]
# through flops of one clock, every scan flop is on exactly one chain, and no chain ends on a
# synchronizer's first stage. Buffers that repair added are passed through. At the top, chains 0 to 15
# pass lane k on its chains 4k to 4k+3 and chains 16 to 19 fusion's, as the specification's scan table
# gives, and each partition's own check covers the chains inside it.
proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driven_from {net port} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach input {A CLK} {
        set term [$inst findITerm $input]
        if {$term ne "NULL" && [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
          set next [$term getNet]
          break
        }
      }
    }
    set net $next
  }
  return none
}

# the next chain members on a net and the buffer trees that repair hung on it: {kind object},
# with kind flop, block or port
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  for {set step 0} {$step < [llength $nets] && $step < 4096} {incr step} {
    set net [lindex $nets $step]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend loads block [list $inst $index]
      } elseif {$pin eq "SI"} {
        lappend loads flop $inst
      } elseif {[buffer $inst] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $loads
}

set flops {}
set unscanned {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  lappend flops $inst
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } else {
    lappend unscanned [$inst getName]
  }
}
set channel [open doc/specification.rst]
set scan_in_specification [string match "*Every flop is on a scan chain*" [read $channel]]
close $channel
if {$scan_flops == 0 && !$scan_in_specification} {
  puts "SKIP scan-chains: no scan flops, and the specification asks for none"
} elseif {$scan_flops == 0} {
  verdict scan-chains 0 "no scan flops among [llength $flops] flops, but every flop must be on a chain"
} else {
  set faults {}
  if {[llength $unscanned]} {
    lappend faults "[llength $unscanned] flops without scan, such as [lindex $unscanned 0]"
  }
  set no_enable {}
  set no_input {}
  foreach inst $flops {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![driven_from $enable scan_en]} {
      lappend no_enable [$inst getName]
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend no_input [$inst getName]
    }
  }
  if {[llength $no_enable]} {
    lappend faults "[llength $no_enable] scan flops with SE not on scan_en, such as [lindex $no_enable 0]"
  }
  if {[llength $no_input]} {
    lappend faults "[llength $no_input] scan flops with SI unconnected, such as [lindex $no_input 0]"
  }

  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {[llength $inputs] != [llength $outputs]} {
    lappend faults "[llength $inputs] scan inputs against [llength $outputs] scan outputs"
  }
  set chain_clocks {}
  if {[info exists ::env(SCAN_CHAINS)]} {
    foreach group $::env(SCAN_CHAINS) {
      lassign [split $group :] clock indices
      foreach index [split $indices ,] {
        dict set chain_clocks $index $clock
      }
    }
  }
  set on_chain {}
  set lengths {}
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> index
    set net [[$block findBTerm $input] getNet]
    set clocks {}
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
      set loads [chain_loads $net]
      if {[llength $loads] != 2} {
        set end "[expr {[llength $loads] / 2}] successors after [expr {$last eq "" ? $input : [$last getName]}]"
        break
      }
      lassign $loads kind object
      switch $kind {
        port {
          set end $object
        }
        block {
          lassign $object inst port_index
          if {$level eq "dfu"} {
            set expected [expr {$index < 16 ? "u_lane[expr {$index / 4}] [expr {$index % 4}]" : "u_fusion [expr {$index - 16}]"}]
            if {"[$inst getName] $port_index" ne $expected} {
              lappend faults "chain $index passes [$inst getName] chain $port_index, not $expected"
            }
          }
          lappend clocks block
          set last ""
          set net [[$inst findITerm "scan_out\[$port_index\]"] getNet]
        }
        flop {
          if {[dict exists $on_chain [$object getName]]} {
            set end "[$object getName] twice"
            break
          }
          dict set on_chain [$object getName] $index
          lappend clocks [clock_port [$object findITerm CLK]]
          incr length
          set last $object
          set net [[$object findITerm QN] getNet]
        }
        fork {
          set end "a fork"
        }
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "chain $index ends at $end"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend faults "chain $index ends on [$last getName]"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
      lappend faults "chain $index mixes [join $clocks {, }]"
    }
    if {[dict exists $chain_clocks $index] && $clocks ne [dict get $chain_clocks $index]} {
      lappend faults "chain $index on $clocks, not [dict get $chain_clocks $index]"
    }
    lappend lengths $length
  }
  if {[dict size $on_chain] != $scan_flops} {
    lappend faults "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
  }
  verdict scan-chains [expr {[llength $faults] == 0}] "[llength $inputs] chains of [join $lengths /] flops, [llength $faults] faults"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
}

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
