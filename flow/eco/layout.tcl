source flow/open.tcl
set base build/$level/closure
set out build/eco/$level
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# cells as routed, and the fillers they left room for
source flow/reroute.tcl
lassign [cells_as_routed $block] before fillers
remove_fillers
global_route -start_incremental

# Names from the netlist keep their brackets bare, while the database escapes those inside a name.
proc find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name"
}

# the patch from flow/eco/patch.py
set added {}
set flops {}
set changed {}
set patch [open $out/patch/patch.txt]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell - flop {
      lassign $fields kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      dict set added $name $inst
      if {$kind eq "flop"} {
        lappend flops $inst
      }
    }
    connect {
      lassign $fields - name pin kind net
      if {$kind eq "clock"} continue
      [[dict get $added $name] findITerm $pin] connect [find Net $net]
    }
    rename {
      lassign $fields - name other
      set inst [find Inst $name]
      set entry [dict get $before [$inst getName]]
      dict unset before [$inst getName]
      $inst rename $other
      dict set before [$inst getName] $entry
    }
    rewire {
      lassign $fields - name pin kind net
      set iterm [[find Inst $name] findITerm $pin]
      dict set changed [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect [find Net $net]
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
close $patch

# places of the new cells
# Each new cell starts at the mean place of the cells on its nets, leaving out nets as wide as a scan enable.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lappend places [$cell getLocation]
      }
    }
  }
  return $places
}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $added {
    set places [neighbours $inst]
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: $name has no placed neighbour"
  }
}

# clock of the new flops
# A new flop joins the nearest leaf of the ungated tree: a net driven through buffers and inverters from
# the clock port, with an even number of inversions.
proc ungated {net port} {
  set inverted 0
  for {set level 0} {$level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inverted
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [dict exists $added [$inst getName]] || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $net [$iterm getInst]]
    }
  }
}
proc distance {one other} {
  lassign [$one getLocation] x1 y1
  lassign [$other getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach flop $flops {
  set best ""
  set nearest inf
  dict for {name entry} $leaves {
    lassign $entry net driver
    set length [distance $flop $driver]
    if {$length < $nearest && [ungated $net clk_core]} {
      set best $net
      set nearest $length
    }
  }
  [$flop findITerm CLK] connect $best
  dict set changed [$best getName] $best
  puts "eco: [$flop getName] on clock leaf [$best getName]"
}

# scan chains as built
# Each chain of the base is followed back from its scan output, through the buffers that hold repair put
# on shift paths, before any new flop is stitched. The chain list of the place stage is not read, because
# a new run of that stage rewrites it while the closed database that this stage starts from is still the
# earlier one.
proc scan_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: shift path net [$net getName] has no driver"
    }
    if {[$driver findITerm SI] ne "NULL"} {
      return [list flop $driver]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "eco: shift path net [$net getName] is driven by [$driver getName], which is no buffer"
    }
    set net [lindex $inputs 0]
  }
  error "eco: shift path through [$net getName] has more than 64 buffers"
}
set chains {}
set on_chain {}
foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock indices
  foreach index [split $indices ,] {
    set members {}
    set source [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
    while {[lindex $source 0] eq "flop"} {
      set flop [lindex $source 1]
      if {[dict exists $on_chain [$flop getName]]} {
        error "eco: [$flop getName] is reached twice from the scan outputs"
      }
      dict set on_chain [$flop getName] $index
      lappend members [$flop getName]
      set source [scan_source [[$flop findITerm SI] getNet]]
    }
    if {[lindex $source 1] ne "scan_in\[$index\]"} {
      error "eco: chain $index starts at [lindex $source 1]"
    }
    dict set chains $index [list $clock [lreverse $members]]
  }
}

# new flops on the chains
# A new flop goes into the chain just ahead of the nearest scan flop on its own clock leaf, whose scan
# input it takes over, and shares that flop's scan enable. Both shift paths then keep the clock skew that
# the stitch planned, since the gated and ungated branches stand up to 150 ps apart.
foreach flop $flops {
  set best ""
  set nearest inf
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $on_chain [$inst getName]]} continue
    set length [distance $flop $inst]
    if {$length < $nearest} {
      set best $inst
      set nearest $length
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop shares the clock leaf of [$flop getName]"
  }
  set scan_input [$best findITerm SI]
  set previous [$scan_input getNet]
  set output [[$flop findITerm QN] getNet]
  $scan_input disconnect
  $scan_input connect $output
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict set changed [$previous getName] $previous
  set index [dict get $on_chain [$best getName]]
  lassign [dict get $chains $index] clock members
  set members [linsert $members [lsearch -exact $members [$best getName]] [$flop getName]]
  dict set chains $index [list $clock $members]
  dict set on_chain [$flop getName] $index
  puts "eco: [$flop getName] on chain $index ahead of [$best getName]"
}
set file [open $out/scan_chains.txt w]
puts $file "# written by flow/eco/layout.tcl: chain, clock, length, then the flops from scan_in to scan_out"
dict for {index entry} $chains {
  lassign $entry clock members
  puts $file "chain $index $clock [llength $members]"
  foreach name $members {
    puts $file "  $name"
  }
}
close $file

# legalization
# Every cell of the routed lane is locked, so only the new cells find sites.
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {![$inst isFixed]} {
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

set moved 0
dict for {name entry} $before {
  if {[lindex $entry 1] ne [[$block findInst $name] getLocation]} {
    incr moved
  }
}
puts "eco: [dict size $added] cells added, $moved moved"

# nets to route again
# These are the new cells' nets and the nets that lost or gained a pin. The nets of every cell within 1 um
# of a cell on such a net are routed again too, since the router otherwise stops on a pin without access
# (DRT-1231). As in the closure stage, nets with a non-default rule (the clock tree's upper levels) stay
# as routed unless their own pins changed, because incremental global route drops the rule of a net swept
# in and then stopped on an edge usage of 65535 (GRT-0228). A changed one is routed without the rule, and
# the log lists it.
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
set touched {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] [$iterm getInst]
  }
}

# A cell with a pin that the router found without access point in an earlier try (DRT-1231, even on a net
# that the patch left alone) has its surroundings routed again as well.
if {[file exists $out/access.txt]} {
  foreach name [split [string trim [read [set file [open $out/access.txt]]]] "\n"] {
    set inst [$block findInst $name]
    dict set touched $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  close $file
}
# Each cell on a changed net counts as changed, so its nets and those of its neighbours are routed again
# (flow/reroute.tcl).
set pretend $before
dict for {name inst} $touched {
  dict unset pretend $name
}
reroute_changed $block $pretend
global_route -end_incremental

detailed_route -droute_end_iter 64 -verbose 0 -output_drc $out/drc.rpt

# fill and supplies
filler_placement [dict keys $fillers]
global_connect
check_placement

write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
