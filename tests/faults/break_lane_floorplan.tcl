# deliberate bad input for the floorplan check: one SRAM turned to R0 and one pin moved to the north edge on M5
source flow/open.tcl
read_db build/lane/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_bank_b0_k2* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set pin [lindex [[$block findBTerm pix_valid] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M5]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 80000 [expr {$top - 400}] 80024 $top

write_db build/lane/ci_bad_floorplan.odb
