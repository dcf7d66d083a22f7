source flow/open.tcl
read_db build/$level/6_final.odb
read_sdc build/$level/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
# one extraction, read for each corner: read once, it left the fast corner's hold a few picoseconds off
# sign-off's
foreach corner {slow fast} {
  read_spef -corner $corner build/$level/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir build/$level/closure

# cells as routed, and the fillers they left room for
source flow/reroute.tcl
lassign [cells_as_routed $block] before fillers

report_wns
report_tns

# repair on extracted parasitics
# The routed database misses sign-off by a few picoseconds at most, so repair runs with small margins, and
# only the cells it adds or resizes may move. The hold margin of 8 ps covers the difference between the
# flow's extraction, missing on the rerouted nets, and sign-off's.
remove_fillers
global_route -start_incremental

# early gated branches
# The tree builder balances a gated branch only coarsely, and left a small branch of configuration
# registers more than 100 ps ahead of the rest, against a 50 ps limit on port registers. A branch more
# than 40 ps ahead gets buffers before its clock gate until its registers are within 30 ps of the mean.
# Branches nearer the mean stay as built, since a later branch takes hold margin from its input ports.
# Each buffer stands at its gate, so its short new wire changes no other net's parasitics.
proc clock_gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 16} {incr level} {
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return ""
    }
    set driver [[lindex $drivers 0] instance]
    if {[string match ICG* [[$driver cell] name]]} {
      return [get_full_name $driver]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
  }
  return ""
}
proc branch_arrivals {} {
  set branches {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [[[$pin instance] cell] name]]} continue
    dict lappend branches [clock_gate_of $pin] [get_property $pin arrival_max_rise]
  }
  return $branches
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set branches [branch_arrivals]
set all [concat {*}[dict values $branches]]
set target [mean $all]
set inserted 0
dict for {gate arrivals} $branches {
  if {$gate eq ""} continue
  set early [expr {$target - [mean $arrivals]}]
  set added 0
  if {$early <= 40} continue
  while {$early > 30 && $added < 8} {
    set clock_pin [get_pins $gate/CLK]
    set location [[sta::sta_to_db_inst [get_cells $gate]] getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name closure_clock_delay_$inserted -net_name closure_clock_delay_net_$inserted \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr added
    incr inserted
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[string match SDFH* [[[$pin instance] cell] name]] && [clock_gate_of $pin] eq $gate} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set early [expr {$target - [mean $arrivals]}]
  }
  if {$added > 0} {
    puts [format "closure: %d buffers ahead of %s, %.1f ps early" $added $gate $early]
  }
}

# Sign-off read 5.7% more slew at FF than this session on the lane's worst net (327.3 against 309.8 ps,
# lane-8), so slew is repaired with a 10% margin.
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
report_wns
report_tns

# Only cells that kept their size stay where they are; resized ones may need a new place.
place_changed $block $before

# nets of the new, resized and moved cells, and of the cells beside them, are routed again
reroute_changed $block $before
puts "closure: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
if {[info exists ::env(CLOSURE_DRY_RUN)]} {
  exit
}
global_route -end_incremental

# The router can stop on a pin without access point (DRT-1231); its surroundings are then routed again
# and the router starts again, up to four times (flow/reroute.tcl).
route_retrying $block build/$level/closure/drc.rpt closure

# fill and supplies
filler_placement [dict keys $fillers]
global_connect
check_placement

write_db build/$level/closure/6_1_fill.odb
write_sdc build/$level/closure/6_1_fill.sdc
