# scan chains
# The flops of each clock domain are grouped by the clock gate that drives them, each group is ordered
# along 10 um bands across the core, alternately east and west, and the groups follow one another by
# the position of their middle flop. The sequence is cut into equal chains. The tree builder leaves
# gated branches up to 150 ps apart, so a shift path between two branches needs hold buffers, and the
# grouping keeps such paths to one a branch. The domains and their chain
# numbers come from SCAN_CHAINS (clock:first,second,...). A chain never ends on a synchronizer's first
# stage, since the crossing check then sees the asynchronous input reach the scan output.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10.0]
# timing-driven global placement may have sized some scan flops up, so every drive strength counts
set scan_pattern "[string range $::env(SCAN_FLOP) 0 [string first x $::env(SCAN_FLOP)]]*"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the cell that drives a flop's clock net: a clock gate, or nothing for the ungated tree
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# a net left without loads goes with its driver, and so on back to the tie cell
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} return
  if {[llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    set name [[$driver getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name]} {
      error "scan stitch: [$net getName] is driven by [$driver getName], a $name"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      remove_unloaded $input
    }
    return
  }
  odb::dbNet_destroy $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set stitched 0
set report [open build/$level/scan_chains.txt w]
puts $report "# written by flow/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"
foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock indices
  set indices [split $indices ,]

  # flops sorted by clock branch, then along the bands
  set branches {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set position [expr {$row % 2 ? -$x : $x}]
    set driver [clock_driver $inst]
    dict lappend branches $driver [list $row $position [$inst getName] $inst]
  }
  set keyed_branches {}
  dict for {driver members} $branches {
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set middle [lindex $members [expr {[llength $members] / 2}]]
    lappend keyed_branches [list [lindex $middle 0] [lindex $middle 1] $members]
  }
  set keyed_branches [lsort -integer -index 1 $keyed_branches]
  set keyed_branches [lsort -integer -index 0 $keyed_branches]
  set ordered {}
  foreach branch $keyed_branches {
    lappend ordered {*}[lindex $branch 2]
  }
  set count [llength $ordered]
  if {$count == 0} {
    error "scan stitch: no scan flops on $clock"
  }

  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap entry [lrange $ordered $first $last] {lindex $entry 3}]

    # end on a flop that is no synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *first_stage* [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {[string match *first_stage* [[lindex $members $end] getName]]} {
      error "scan stitch: chain [lindex $indices $chain] holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set index [lindex $indices $chain]
    set previous [scan_port_net $block "scan_in\[$index\]"]
    puts $report "chain $index $clock [llength $members]"
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is already on a chain"
      }
      $scan_input connect $previous
      set previous [output_net $block $inst]
      puts $report "  [$inst getName]"
      incr stitched
    }

    # the scan output leaves its constant for the chain's last flop
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_unloaded $old
    }
    $bterm connect $previous
  }
}
close $report

if {$stitched != $scan_flops} {
  error "scan stitch: $stitched of $scan_flops scan flops are on a chain"
}
puts "scan stitch: $stitched flops on chains $::env(SCAN_CHAINS)"
