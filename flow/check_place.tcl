source flow/open.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/3_place.odb"}]
read_db $database
set failures 0

# constraints that match nothing
# OpenSTA only warns (STA-0366 and the like) when a query finds no object; the make rule that runs this
# script fails on those warnings in its log.
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_flow.sdc"}]

# unconstrained endpoints
source $::env(SET_RC_TCL)
estimate_parasitics -placement
file mkdir build/$level/reports
set setup_file build/$level/reports/check_place_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
set channel [open $setup_file]
set setup_log [read $channel]
close $channel
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    puts "setup: $line"
    incr failures
  }
}

# macros inside the core, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "macro: none found"
  incr failures
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "macro: [$inst getName] is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro: [$inst getName] leaves the core"
    incr failures
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro: [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  incr failures
}

# supplies
# Every supply pin of every instance must sit on a supply net, and each net must be one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal_type [[$iterm getMTerm] getSigType]
    if {$signal_type eq "POWER" || $signal_type eq "GROUND"} {
      if {[$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr failures
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply: $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "CHECK FAIL $level placement: $failures problems"
  exit 1
}
puts "CHECK PASS $level placement"
