set level $::env(LEVEL)
set view $::env(VIEW)

source build/$level/vars.tcl
set module $::env(DESIGN_NAME)
file mkdir build/$level/views

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "placed"}]
if {$view eq "abstract" || $source eq "placed"} {
  read_db build/$level/3_place.odb
} else {
  read_db build/$level/closure/6_final.odb
}

# abstract
# Every layer the partition uses is blocked over the whole outline, so the top routes over it only on the
# layers above. The abstract is written from the placed database, whose occupied area stops at the core,
# while the routed layout also holds wires in the margin (two top nets shorted into lanes there in dfu-4),
# so each blockage is widened to the outline. The pins keep their access, since the blockage covered the
# pin edge already.
if {$view eq "abstract"} {
  set lef build/$level/views/$module.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set outline [format "RECT  0 0 %s %s ;" [ord::dbu_to_microns [[$block getDieArea] xMax]] \
    [ord::dbu_to_microns [[$block getDieArea] yMax]]]
  set file [open $lef]
  set text [read $file]
  close $file
  set layer ""
  set inside_obs 0
  set lines {}
  set widened 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s} $line] && [regexp {^M[0-9]$} $layer] && $inside_obs} {
      set line "     $outline"
      incr widened
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set inside_obs 0
    }
    lappend lines $line
  }
  if {$widened == 0} {
    error "abstract: no routing layer blockage to widen in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "abstract: $widened blockages widened to the outline"
  exit
}

# one corner per session
# The typical corner takes the standard cells at TT, and the SRAMs' only view, which is typical.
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
define_corners $view
foreach lib $libraries {
  read_liberty -corner $view $lib
}

# constraints without the port driver
# The model would count the driving cell into every arc from an input, so the partition's constraints
# are read without set_driving_cell.
set constraints [open constraints/${level}_flow.sdc]
set sdc build/$level/views/${level}_${view}_$source.sdc
set copy [open $sdc w]
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $constraints
close $copy
# the placed partition with ideal clocks and its wire estimate, or the routed one with its tree and
# extracted parasitics
if {$source eq "placed"} {
  read_sdc $sdc
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef build/$level/closure/6_final.spef
}

write_timing_model -library_name ${module}_$view -cell_name $module build/$level/views/$source/${module}_$view.lib
