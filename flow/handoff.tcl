set level $::env(LEVEL)
set view $::env(VIEW)
set output $::env(OUTPUT)

source build/$level/vars.tcl
set module $::env(DESIGN_NAME)

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)

# abstract
# Written from the final database, whose layers hold shapes across the whole die, so each layer the
# block uses is blocked over the whole outline, as in the partitions' abstracts.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# one corner per session
# As for the partitions' views, the typical corner takes the standard cells at TT and the SRAMs' only
# view. The partitions' timing views come from the make rule (PARTITION_LIBS), in place of the placed
# views that vars.tcl names.
set partitions [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : {}}]
switch $view {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) [string map {_SS_ _TT_} $::env(RVT_SLOW_LIBS)] $::env(MACRO_LIBS)]
  }
  default {
    error "unknown view $view"
  }
}
set libraries [concat [lsearch -all -inline -not -glob $libraries */views/*] $partitions]
define_corners $view
foreach lib $libraries {
  read_liberty -corner $view $lib
}

# constraints without the port driver
# The model would count the driving cell into every arc from an input, so the flow's constraints are
# read without set_driving_cell.
set constraints [open constraints/${level}_flow.sdc]
set sdc $::env(WORK)/$view.sdc
set copy [open $sdc w]
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $constraints
close $copy

# the routed block with its tree and extracted parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

write_timing_model -library_name ${module}_$view -cell_name $module $output
