# deliberate bad input for the SLVT share check: every second LVT cell of a placed level becomes its SLVT twin
set level $::env(LEVEL)
read_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/$level/3_place.odb"}]

set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt swap: $swapped cells turned to SLVT"

write_db [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/$level/ci_bad_slvt.odb"}]
