set level $::env(LEVEL)

source build/$level/vars.tcl

# partitions' views
# vars.tcl, written at synthesis, names the placed partitions' views, whose clock pin carries every
# register of the partition. From the clock tree on the top reads the routed ones (PARTITION_VIEWS).
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "routed"} {
  foreach var {SLOW_LIB_FILES FAST_LIB_FILES} {
    set ::env($var) [string map {/views/placed/ /views/routed/} $::env($var)]
  }
}

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

source $::env(PLATFORM_TCL)

# slow corner for setup, fast corner for hold
# The standard cells come first, so the constraints are read in their ps and fF.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
