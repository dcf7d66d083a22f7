# Repair on a routed database: the cells as routed, legalizing only what changed, and routing again
# Sourced by flow/closure.tcl, flow/closure_fix.tcl and flow/eco/layout.tcl.

# The cells as routed, by name, each with its master and location, and the filler masters they left room
# for: {before fillers}.
proc cells_as_routed {block} {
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
  return [list $before $fillers]
}

# Only cells that kept their size stay where they are: new and resized ones are legalized around them.
proc place_changed {block before} {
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
}

# `before` is a dict from
# instance name to {master location} taken before the repair; every cell that is new, resized or moved
# since then has its signal nets' wires destroyed, and so have the signal nets of every cell within 1 um
# of it, since the router works out pin access again beside a changed cell and stopped on a pin without
# access (DRT-1231) when those neighbours kept their wires. lane-9 took the neighbours of every cell on
# a changed net instead (29,314 nets for 966 new cells); its incremental global route then ran 80
# minutes, turned off the non-default rule of three clock roots that the rule had swept in, and stopped
# with an edge usage of 65535 (GRT-0228). So nets with a non-default rule (the clock tree's upper
# levels) are left as routed unless their own pins changed; a changed one is routed without the rule,
# and the log says so. Returns the number of nets whose wires were destroyed.
proc reroute_changed {block before} {
  set changed {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    dict set moved $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set grid [cell_grid $block]
  set around $changed
  dict for {name inst} $moved {
    if {[[$inst getMaster] isBlock]} continue
    set around [dict merge $around [nets_near $grid $inst]]
  }
  destroy_wires $around
  puts "reroute: [dict size $moved] cells new, resized or moved, [dict size $changed] nets changed, [dict size $around] routed again"
  return [dict size $around]
}

# The router can still stop on a pin whose access the wires around it block (DRT-1231): in the top's
# closure of dfu-8 on a scan input whose flop kept its place while its net took a hold buffer. The error
# comes while pin access is set up, before any wire changes, so the signal nets of the pin's cell and of
# every cell within 1 um of it are routed again. Returns the number of nets.
proc reroute_around {block inst} {
  set again [nets_near [cell_grid $block] $inst]
  destroy_wires $again
  return [dict size $again]
}

# Detailed routing, started again up to four times when it stops on a pin without access point: the
# pin's surroundings are routed again first (reroute_around). The router's output is captured, since
# the Tcl error holds only the message's number.
proc route_retrying {block drc_report label} {
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 64 -verbose 0 -output_drc $drc_report} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set inst [blocked_cell $block $text]
    if {$try >= 4 || $inst eq "NULL"} {
      puts "$label: detailed route failed: $message"
      error $message
    }
    global_route -start_incremental
    set again [reroute_around $block $inst]
    puts "$label: no access at [$inst getName] (try $try), $again nets around it routed again"
    global_route -end_incremental
  }
}

# the cell named in the router's message on a pin without access point, or NULL (the Tcl error holds
# only the message's number, so the caller captures the router's output)
proc blocked_cell {block message} {
  if {![regexp {Pin (\S+)/[A-Za-z0-9_]+ does not have access point} $message -> name]} {
    return NULL
  }
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# cells by squares of 5 um, by their lower left corners
proc cell_grid {block} {
  set bucket [ord::microns_to_dbu 5.0]
  set grid [dict create bucket $bucket cells {}]
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend cells "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
  }
  dict set grid cells $cells
  return $grid
}

# signal nets without a non-default rule on the cells within 1 um of inst, partitions aside
proc nets_near {grid inst} {
  set bucket [dict get $grid bucket]
  set cells [dict get $grid cells]
  set margin [ord::microns_to_dbu 1.0]
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  set row [expr {[$box yMin] / $bucket}]
  set nets {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $cells $key]} continue
      foreach other [dict get $cells $key] {
        if {[[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
        if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# nets' wires destroyed, each non-default rule taken off with a line in the log
proc destroy_wires {nets} {
  dict for {name net} $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "reroute: $name routed again without its non-default rule"
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
