# scan chains
# The flops of each clock domain are ordered along 10 um bands across the core, alternately east and
# west, and cut into equal chains, so every shift path runs to a near flop. The domains and their chain
# numbers come from SCAN_CHAINS (clock:first,second,...). A chain never ends on a synchronizer's first
# stage, since the crossing check then sees the asynchronous input reach the scan output.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10.0]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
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

  set keyed {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set position [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $position [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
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
