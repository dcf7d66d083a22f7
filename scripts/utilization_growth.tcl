# utilization of the database DB, split by where its cells came from
# Cells are told apart by the names the flow gives them: the tree builder's clkbuf, clkload and delaybuf,
# repair_timing's hold and rebuffer or split, repair_design's wire, max, place, input and output, and the
# closure's own closure. Fillers and decaps count nothing, as in the floorplan check.
set db $::env(DB)
if {![file exists $db]} {
  error "utilization growth: no database $db"
}
read_db $db
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set source macro
  } elseif {[string match TAP* [$master getName]]} {
    set source tap
  } elseif {[regexp {^(clkbuf|clkload|clkinv|delaybuf|clk_core_)} $name]} {
    set source tree
  } elseif {[regexp {^hold} $name]} {
    set source hold
  } elseif {[regexp {^(rebuffer|split|gate_clone|clone)} $name]} {
    set source setup
  } elseif {[regexp {^(wire|max_|place|input|output|load_slew|fanout)} $name]} {
    set source slew
  } elseif {[regexp {^closure} $name]} {
    set source closure
  } else {
    set source logic
  }
  dict incr count $source
  if {![dict exists $area $source]} {
    dict set area $source 0.0
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $source [expr {[dict get $area $source] + $cell_area}]
}
set total [tcl::mathop::+ {*}[dict values $area]]
puts [format "%s: utilization %.2f%% of %.1f um2" $db [expr {100.0 * $total / $core_area}] $core_area]
foreach source [lsort [dict keys $area]] {
  puts [format "  %-8s %7d cells %9.1f um2 %6.2f points" $source [dict get $count $source] \
    [dict get $area $source] [expr {100.0 * [dict get $area $source] / $core_area}]]
}
