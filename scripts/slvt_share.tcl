set level $::env(LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/6_final.odb"}]
if {![file isfile $database]} {
  puts "SLVT FAIL $level: no database $database"
  exit 1
}
read_db $database

# the specification's limit, which a run may only lower
set channel [open doc/specification.rst]
set text [read $channel]
close $channel
if {![regexp {SLVT is allowed on at most (\d+(?:\.\d+)?)% of the cells} $text -> limit]} {
  puts "SLVT FAIL $level: the specification states no SLVT limit"
  exit 1
}
if {[info exists ::env(SLVT_LIMIT)]} {
  if {$::env(SLVT_LIMIT) > $limit} {
    puts "SLVT FAIL $level: a limit of $::env(SLVT_LIMIT)% is above the specification's $limit%"
    exit 1
  }
  set limit $::env(SLVT_LIMIT)
}

# standard cells by threshold, from the ASAP7 name suffix
# Taps, fill and other physical cells, and macros and hardened partitions, are left out.
set counts [dict create LVT 0 SLVT 0 RVT 0]
set areas [dict create LVT 0.0 SLVT 0.0 RVT 0.0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  set threshold [dict get {SL SLVT L LVT R RVT} $suffix]
  dict incr counts $threshold
  dict set areas $threshold [expr {[dict get $areas $threshold] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $unknown]} {
  puts "SLVT FAIL $level: [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  puts "SLVT FAIL $level: no standard cells in $database"
  exit 1
}

set by_count [expr {100.0 * [dict get $counts SLVT] / $cells}]
set by_area [expr {100.0 * [dict get $areas SLVT] / $area}]
foreach threshold {LVT SLVT RVT} {
  puts [format "%-4s %7d cells %6.2f%%  %10.1f um2 %6.2f%%" $threshold [dict get $counts $threshold] \
    [expr {100.0 * [dict get $counts $threshold] / $cells}] [dict get $areas $threshold] [expr {100.0 * [dict get $areas $threshold] / $area}]]
}
if {$by_count > $limit || $by_area > $limit} {
  puts [format "SLVT FAIL %s: %.2f%% of the cells and %.2f%% of their area are SLVT, above %s%% (%s)" $level $by_count $by_area $limit $database]
  exit 1
}
puts [format "SLVT PASS %s: %.2f%% of the cells and %.2f%% of their area are SLVT, within %s%% (%s)" $level $by_count $by_area $limit $database]
