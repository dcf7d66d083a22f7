# Routing again after a repair on a routed database
# Sourced by flow/closure_fix.tcl. `before` is a dict from instance name to {master location} taken
# before the repair; every cell that is new, resized or moved since then has its signal nets' wires
# destroyed, and so have the signal nets of every cell within 1 um of it, since the router works out
# pin access again beside a changed cell and stopped on a pin without access (DRT-1231) when those
# neighbours kept their wires. Nets with a non-default rule (the clock tree's upper levels) are left
# as routed unless their own pins changed; a changed one is routed without the rule, and the log says
# so. Returns the number of nets whose wires were destroyed.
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
  set bucket [ord::microns_to_dbu 5.0]
  set margin [ord::microns_to_dbu 1.0]
  set grid {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend grid "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
  }
  set around $changed
  dict for {name inst} $moved {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bucket}]
    set row [expr {[$box yMin] / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $grid $key]} continue
        foreach other [dict get $grid $key] {
          if {[[$other getMaster] isBlock]} continue
          set near [$other getBBox]
          if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
          if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getNonDefaultRule] ne "NULL"} continue
            dict set around [$net getName] $net
          }
        }
      }
    }
  }
  dict for {name net} $around {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "reroute: $name routed again without its non-default rule"
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [dict size $moved] cells new, resized or moved, [dict size $changed] nets changed, [dict size $around] routed again"
  return [dict size $around]
}
