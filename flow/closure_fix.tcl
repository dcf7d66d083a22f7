# Residual fixes on the closed database
# The closure's repair (flow/closure.tcl) works before its cells are routed, and it reads slew on the
# load pins only as far as the resizer's own wire model goes: on lane-10's closed database the placement
# estimate gave 99 ps where the extraction gave 352 ps at FF, on a BUFx10 net of 46 loads whose route
# adds up to 9.2 kOhm, and sign-off read the same 352 ps. Rerouting the neighbours of new cells also
# shifts a few hold paths by a picosecond or two. This stage therefore reads the closed database with
# its own extraction for each corner, and repairs what that extraction shows:
# - slew: each net with a load pin over 95% of its limit at any corner gets a buffer that takes the half
#   of its loads farthest from the driver, placed at their centre;
# - setup, then hold with a 4 ps margin, on the extracted wires.
# Only new and resized cells may move, and the nets around them are routed again (flow/reroute.tcl).
# A later round (the top's) reads the round before's result and writes its own (FIX_INPUT, FIX_OUTPUT),
# and may trim the top's clock first (CLOCK_TRIM, flow/dfu/clock_trim.tcl) or make only the changes of
# flow/dfu/path_fix.tcl (PATH_FIX) or of flow/dfu/flat_hold.tcl (FLAT_HOLD).
source flow/open.tcl
set dir build/$level/closure
set input [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "round1"}]
set output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "6_2_fix"}]
read_db $dir/$input/6_final.odb
read_sdc $dir/$input/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $dir/$input/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source flow/reroute.tcl
set block [ord::get_db_block]

lassign [cells_as_routed $block] before fillers
report_wns
report_worst_slack -min
remove_fillers
global_route -start_incremental
if {[info exists ::env(CLOCK_TRIM)]} {
  source flow/dfu/clock_trim.tcl
}

# The top's third round (PATH_FIX) makes only the changes of flow/dfu/path_fix.tcl, decided on the
# extraction before any change; the other rounds repair slew, setup and hold as follows.
set destroyed 0
if {[info exists ::env(PATH_FIX)]} {
  source flow/dfu/path_fix.tcl
  destroy_wires $::path_fix_nets
  set destroyed [dict size $::path_fix_nets]
} elseif {[info exists ::env(FLAT_HOLD)]} {
  # The top's sixth round (FLAT_HOLD) makes only the hold changes of flow/dfu/flat_hold.tcl, decided on
  # the extraction and on a flat run of the fifth round's result.
  source flow/dfu/flat_hold.tcl
} else {
  # slew on the extracted wires
  # The limit is tightened to 95% for this search only; the constraints written with the result are the
  # closed database's own.
  set_max_transition 304 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slew_nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      set net [get_nets -of_objects [get_pins $pin]]
      dict set slew_nets [get_full_name $net] $net
    } elseif {[string match *VIOLATED* $line]} {
      error "closure fix: unparsed slew report line: $line"
    }
  }
  puts "closure fix: [dict size $slew_nets] nets with load pins over 95% of the slew limit"
  set index 0
  dict for {name net} $slew_nets {
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "closure fix: $name has [llength $drivers] drivers, left as it is"
      continue
    }
    set driver_term [sta::sta_to_db_pin [lindex $drivers 0]]
    lassign [$driver_term getAvgXY] found dx dy
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] found x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set count [expr {max(1, ([llength $loads] + 1) / 2)}]
    set far [lrange $loads 0 [expr {$count - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
      lappend pins [lindex $load 3]
    }
    set x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
    if {$count == 1} {
      set x [ord::dbu_to_microns [expr {round(($dx + [lindex $far 0 1]) / 2.0)}]]
      set y [ord::dbu_to_microns [expr {round(($dy + [lindex $far 0 2]) / 2.0)}]]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name closure_fix_slew_$index -net_name closure_fix_slew_net_$index
    puts [format "closure fix: %s, %d of %d loads behind a buffer at %.1f %.1f um" $name $count [llength $loads] $x $y]
    incr index
  }
  set_max_transition 320 [current_design]

  # setup and hold on the extracted wires
  # The top's last round takes a larger hold margin (FIX_HOLD_MARGIN): on dfu-12's layout sign-off read
  # the fill port's spare register 3 ps worse in hold than the flow's extraction did (0.1 against 3.1 ps).
  set hold_margin [expr {[info exists ::env(FIX_HOLD_MARGIN)] ? $::env(FIX_HOLD_MARGIN) : 4}]
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_margin
  report_wns
  report_worst_slack -min
}

# Only cells that kept their size stay where they are.
place_changed $block $before

set rerouted [reroute_changed $block $before]
if {[info exists ::env(CLOSURE_DRY_RUN)]} {
  exit
}
global_route -end_incremental
# Nets whose loads moved to another net (PATH_FIX) are routed again too, even where no cell changed.
if {$rerouted + $destroyed > 0} {
  route_retrying $block $dir/${output}_drc.rpt "closure fix"
}

filler_placement [dict keys $fillers]
global_connect
check_placement -verbose
write_db $dir/$output.odb
file copy -force $dir/$input/6_final.sdc $dir/$output.sdc
