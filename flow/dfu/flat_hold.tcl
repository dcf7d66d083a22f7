# Top's sixth round of residual fixes: hold as the flat design times it, by whole buffers
# Sourced by flow/closure_fix.tcl in place of its slew and timing repair (FLAT_HOLD), with the fifth
# round's closed database and its extraction read for each corner, before any cell changes.
#
# Why. The top is timed against the partitions' timing views, and a view holds one clock-to-output arc
# per output pin, which write_timing_model takes from the latest path to that pin; the top then reads
# it for hold as well. Flat timing of dfu-13 (scripts/flat_timing.tcl, all three levels' netlists and
# extractions) found hold misses that the top's own run did not: at FF, 66 endpoints of the visibility
# slice's spare and data registers behind fusion's drain slots (-18.5 ps flat, +109.7 ps in the top's
# run, where the view's arc came from the slot select's path and the slot data's own path is 128 ps
# faster); at SS, fusion's configuration read data and lane 3's buffer tag into top registers, and one
# fill port input, whose port budget counts from the mean clock arrival of every level's registers flat
# but of the top's alone in its own run (719.7 against 730.9 ps at SS).
#
# What. A flat run of the fifth round's result (its netlist and extraction, with the partitions' signed
# off netlists and extractions) lists each endpoint with less than 15 ps of flat hold slack, with its
# flat setup slack, for func and shift at SS and FF (FLAT_HOLD_TABLES: corner=file, written by
# scripts/flat_timing.tcl with HOLD_TABLE). For each top endpoint under the margin (FLAT_HOLD_MARGIN,
# 8 ps) at either corner:
# - the top's own hold and setup slack at each corner on this round's extraction give the offset
#   between the two timings, which holds while only the endpoint's own input changes;
# - k buffers of one master go in series ahead of the endpoint's pin, beside its cell, with k the
#   fewest whose delay brings the flat hold slack to the margin at both corners, taking each buffer at
#   the least delay measured at that corner;
# - setup after the change, flat and own, taking each buffer at the most delay measured at that
#   corner, keeps 10 ps at both corners, else k is cut to what does, and the endpoint is listed as
#   left short.
# The buffer's delays are measured on this extraction, from the design's own buffers of that master
# that drive one register pin within 3 um. Endpoints inside a partition are counted and left to the
# partition's own closure, and listed if they miss flat (none did on dfu-13); top ports are listed and
# left. Everything is decided before the first change; the result's
# extraction and flat run show what it gave.

set flat_hold_master BUFx2_ASAP7_75t_L
set flat_hold_margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 8.0}]
set flat_hold_setup_margin 10.0
set flat_hold_most 6

proc flat_hold_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

# slack of the worst path to a pin at a corner, in ps, or {} without a path
proc flat_hold_slack {delay corner pin} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -corner $corner -to $pin -format end
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      return $slack
    }
  }
  error "flat hold: no slack in the report for [get_full_name $pin] ($delay, $corner):\n$text"
}

# the delay of one arc of a cell on the worst path through its output at a corner, in ps
proc flat_hold_arc {delay corner inst} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -corner $corner -through [get_pins $inst/Y] -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  set times {}
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {\s(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> time pin master]} {
      dict set times $pin $time
    }
  }
  if {![dict exists $times $inst/A] || ![dict exists $times $inst/Y]} {
    return {}
  }
  return [expr {[dict get $times $inst/Y] - [dict get $times $inst/A]}]
}

# least and most delay of the master at each corner, from buffers that drive one register pin nearby
proc flat_hold_delays {block master} {
  set reach [ord::microns_to_dbu 3.0]
  set samples {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock] || [[$load getMTerm] getName] ni {D SI}} continue
    lassign [$inst getLocation] x y
    lassign [[$load getInst] getLocation] lx ly
    if {abs($x - $lx) + abs($y - $ly) > $reach} continue
    lappend samples [$inst getName]
    if {[llength $samples] >= 24} break
  }
  if {[llength $samples] < 4} {
    error "flat hold: only [llength $samples] buffers of $master drive one register pin nearby"
  }
  set delays {}
  foreach corner {slow fast} {
    set least 1e9
    set most 0.0
    foreach name $samples {
      set early [flat_hold_arc min $corner $name]
      set late [flat_hold_arc max $corner $name]
      if {$early eq {} || $late eq {}} continue
      set least [expr {min($least, $early)}]
      set most [expr {max($most, $late)}]
    }
    if {$least > 1e8 || $least <= 0} {
      error "flat hold: no delay of $master measured at $corner"
    }
    dict set delays $corner [list $least $most]
    puts [format "flat hold: %s at %s, %.1f to %.1f ps (%d buffers that drive one register pin)" $master $corner \
      $least $most [llength $samples]]
  }
  return $delays
}

# the tables: endpoint -> corner -> {hold setup}, the worst over the modes
proc flat_hold_tables {entries} {
  set table {}
  foreach entry $entries {
    if {![regexp {^(slow|fast)=(.+)$} $entry -> corner file]} {
      error "flat hold: table entry $entry is not corner=file"
    }
    if {![file isfile $file]} {
      error "flat hold: no table $file"
    }
    set channel [open $file]
    set rows 0
    while {[gets $channel line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} continue
      set fields [split $line \t]
      lassign $fields name level hold setup
      if {[llength $fields] != 4 || ![string is double -strict $hold] || \
          !([string is double -strict $setup] || $setup eq "none")} {
        close $channel
        error "flat hold: $file: row not understood: $line"
      }
      if {$setup eq "none"} {
        set setup 1e9
      }
      if {[dict exists $table $name $corner]} {
        lassign [dict get $table $name $corner] old_hold old_setup
        set hold [expr {min($hold, $old_hold)}]
        set setup [expr {min($setup, $old_setup)}]
      }
      dict set table $name $corner [list $hold $setup]
      dict set table $name level $level
      incr rows
    }
    close $channel
    puts "flat hold: $file, $rows endpoints"
  }
  return $table
}

set block [ord::get_db_block]
set flat_table [flat_hold_tables $::env(FLAT_HOLD_TABLES)]
set flat_delays [flat_hold_delays $block $flat_hold_master]

# decisions, all before the first change
set flat_plan {}
set flat_left {}
set flat_inside 0
dict for {name entry} $flat_table {
  set worst 1e9
  foreach corner {slow fast} {
    if {[dict exists $entry $corner]} {
      set worst [expr {min($worst, [lindex [dict get $entry $corner] 0])}]
    }
  }
  if {$worst >= $flat_hold_margin} continue
  if {[dict get $entry level] ne "top"} {
    # a partition's own paths keep the partition's own hold margin; one that misses flat is listed
    incr flat_inside
    if {$worst < 0} {
      lappend flat_left "$name: inside [dict get $entry level], $worst ps flat, left"
    }
    continue
  }
  set pin [flat_hold_pin $name]
  if {$pin eq "NULL" || ![regexp {/[A-Za-z0-9_]+$} $name]} {
    lappend flat_left "$name: no cell pin of the top, $worst ps flat, left"
    continue
  }
  # buffers needed for hold at each corner, and allowed by setup at each corner
  set need 0
  set allow $flat_hold_most
  set notes {}
  foreach corner {slow fast} {
    lassign [dict get $flat_delays $corner] least most
    set own_hold [flat_hold_slack min $corner $pin]
    set own_setup [flat_hold_slack max $corner $pin]
    if {$own_hold eq {}} {
      error "flat hold: $name has no hold path at $corner in the top's own timing"
    }
    if {[dict exists $entry $corner]} {
      lassign [dict get $entry $corner] flat_hold flat_setup
    } else {
      # under 15 ps at the other corner only: the flat slack here is at least the table's bound
      set flat_hold 15.0
      set flat_setup 1e9
    }
    if {$flat_hold < $flat_hold_margin} {
      set need [expr {max($need, int(ceil(($flat_hold_margin - $flat_hold) / $least)))}]
    }
    set setup [expr {$own_setup eq {} ? $flat_setup : min($own_setup, $flat_setup)}]
    set fits [expr {int(floor(($setup - $flat_hold_setup_margin) / $most))}]
    set allow [expr {max(0, min($allow, $fits))}]
    lappend notes [format "%s hold %.1f flat %.1f own, setup %s flat %s own" $corner $flat_hold $own_hold \
      [expr {$flat_setup > 1e8 ? "none" : [format %.1f $flat_setup]}] [expr {$own_setup eq {} ? "none" : [format %.1f $own_setup]}]]
  }
  set count [expr {min($need, $allow)}]
  if {$count < $need} {
    lappend flat_left "$name: $need buffers needed, setup allows $count ([join $notes {; }])"
  }
  if {$count > 0} {
    dict set flat_plan $name [list $pin $count [join $notes "; "]]
  }
}

# changes: the buffers in series ahead of each endpoint's pin, beside its cell
set flat_index 0
set flat_added 0
dict for {name plan} $flat_plan {
  lassign $plan pin count notes
  set term [sta::sta_to_db_pin $pin]
  lassign [[$term getInst] getLocation] x y
  set load $pin
  for {set i 0} {$i < $count} {incr i} {
    # insert_buffer may add a number to the name it is given, and returns the new instance
    set created [insert_buffer -buffer_cell $flat_hold_master -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name flat_hold_$flat_index -net_name flat_hold_net_$flat_index]
    if {[catch {get_full_name $created} buffer]} {
      set buffer [$created getName]
    }
    set load [get_pins -quiet $buffer/A]
    if {[llength $load] != 1} {
      error "flat hold: the buffer inserted ahead of [get_full_name $pin] has no input pin $buffer/A"
    }
    incr flat_index
    incr flat_added
  }
  puts "flat hold: $name, $count buffers ($notes)"
}
puts "flat hold: [dict size $flat_plan] endpoints, $flat_added buffers of $flat_hold_master, [llength $flat_left] left short;\
  $flat_inside endpoints inside the partitions under the margin, left to their own closure"
foreach line $flat_left {
  puts "flat hold: left short: $line"
}
