# scan flops
# A plain flop and its scan twin have different pins, so odb cannot swap the master in place. Each flop
# is recreated as the scan flop under its own name on its own D, CLK and QN nets, with SE on scan_en.
# SI is stitched by location after global placement (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
  error "scan swap: no $::env(SCAN_FLOP) master or no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ne $::env(PLAIN_FLOP)} {
    if {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
      error "scan swap: [$inst getName] is a $name, which has no scan twin in this flow"
    }
    continue
  }
  set instance_name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by $::env(SCAN_FLOP)"
