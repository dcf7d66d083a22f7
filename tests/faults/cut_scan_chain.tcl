# deliberate bad input for the scan-chain item of the floorplan check: one chain cut at a flop's SI
source flow/open.tcl
read_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/$level/3_place.odb"}]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  $scan_input disconnect
  puts "break scan chain: SI of [$inst getName] disconnected from [$net getName]"
  break
}

write_db [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/$level/ci_bad_scan_chain.odb"}]
