proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

# warnings of one step, which fail the run
proc quietly {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$code} {
    fail "$step: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if {[llength $warnings]} {
    fail "$step gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $message
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set out [setting OUT build/flat_timing]
set top_module dfu_top
set levels [dict create u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_fusion fusion]
set partitions [dict keys $levels]

# inputs
set netlists [dict create \
  dfu [setting TOP_NETLIST build/dfu/6_final.v] \
  lane [setting LANE_NETLIST build/lane/6_final.v] \
  fusion [setting FUSION_NETLIST build/fusion/6_final.v]]
set sdc [setting SDC constraints/dfu_$mode.sdc]
set with_parasitics [expr {[setting PARASITICS spef] ne "none"}]
if {$with_parasitics} {
  set spefs [dict create \
    dfu [setting TOP_SPEF build/dfu/6_final.spef] \
    lane [setting LANE_SPEF build/lane/6_final.spef] \
    fusion [setting FUSION_SPEF build/fusion/6_final.spef]]
} else {
  set spefs {}
}
if {$mode ni {func shift}} {
  fail "MODE is $mode, not func or shift"
}
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]

# each level's own sign-off slacks at this mode and corner, to tell the misses that only the flat run finds
set own_files {}
if {$with_parasitics} {
  # A level's timing folder given as none is not compared (the top's flat hold round reads a flat run
  # of a database that has no sign-off run yet).
  foreach {level name} {dfu TOP_TIMING lane LANE_TIMING fusion FUSION_TIMING} {
    set folder [setting $name build/signoff/$level/timing]
    if {$folder ne "none"} {
      dict set own_files $level [file join $folder $mode $process sta.tsv]
    }
  }
}
foreach file [concat [dict values $netlists] [dict values $spefs] [list $sdc]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
file mkdir $out
set report_file $out/${mode}_$corner.txt

# one definition of every module
# The top instantiates dfu_lane and dfu_fusion, and each netlist must hold only its own level's modules.
set defined {}
dict for {level file} $netlists {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;]} $text] {
    if {[dict exists $defined $name]} {
      fail "module $name is defined in [dict get $defined $name] and in $file"
    }
    dict set defined $name $file
  }
}
foreach {level module} {dfu dfu_top lane dfu_lane fusion dfu_fusion} {
  if {![dict exists $defined $module] || [dict get $defined $module] ne [dict get $netlists $level]} {
    fail "[dict get $netlists $level] does not define $module"
  }
}

# cells of one corner
# LVT and SLVT for the logic, the RVT clock gate and port driver, and the two macros' only views.
set library [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
set liberty_files {}
foreach threshold {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend liberty_files asap7sc7p5t_[format $group $threshold $process]
  }
}
lappend liberty_files asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
lappend liberty_files fakeram7_256x34.lib fakeregfile_64x64.lib
# timing groups on output ports in the kit's SIMPLE libraries
suppress_msg 1212
foreach name $liberty_files {
  set file [file join $library $name]
  if {![file isfile $file]} {
    fail "no Liberty file $file"
  }
  quietly "read_liberty $name" {read_liberty $file}
}

# netlists and link
# Taps, fill and decaps have no Liberty view and no signal pin, so a final netlist that lists them links
# them as black boxes; any other cell without a view fails.
proc physical_cell {name} {
  foreach pattern {TAPCELL_* FILLER* DECAP*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
dict for {level file} $netlists {
  quietly "read_verilog $file" {read_verilog $file}
}
sta::redirect_string_begin
set code [catch {link_design $top_module} message]
set log [sta::redirect_string_end]
if {$code || !$message} {
  fail "link_design $top_module did not link: $message"
}
foreach line [regexp -all -inline -line {^Warning.*$} $log] {
  if {![regexp {module (\S+) not found} $line -> cell] || ![physical_cell $cell]} {
    fail "link_design $top_module: $line"
  }
}
foreach name $partitions {
  set cell [get_cells -quiet $name]
  set expected dfu_[dict get $levels $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $expected} {
    fail "no instance $name of $expected"
  }
  if {[[$cell cell] is_leaf]} {
    fail "$name is a black box, not the netlist of $expected"
  }
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[[$cell cell] is_leaf] && [$cell liberty_cell] eq "NULL" && ![physical_cell [get_property $cell ref_name]]} {
    if {$unlinked < 5} {
      puts "unlinked: [get_full_name $cell] ([get_property $cell ref_name])"
    }
    incr unlinked
  }
}
if {$unlinked} {
  fail "$unlinked leaf instances have no Liberty cell"
}

# parasitics
# A net on a partition pin lies half in the top's extraction and half in the partition's, and OpenSTA
# does not join the halves, so the top's is read from a copy in which scripts/stitch_spef.py has joined
# each such net to the partition's port net. Each copy of a partition reads its own extraction.
if {$with_parasitics} {
  set stitched $out/${mode}_${corner}_top.spef
  set port_nets $out/${mode}_${corner}_ports.spef
  set command [list python3 [file join [file dirname [info script]] stitch_spef.py] \
    --top [dict get $spefs dfu] --out $stitched --ports-out $port_nets]
  dict for {name level} $levels {
    lappend command --partition $name=[dict get $spefs $level]
  }
  if {[catch {exec {*}$command} message]} {
    fail "stitch_spef.py: $message"
  }
  puts $message
  dict for {name level} $levels {
    set file [dict get $spefs $level]
    quietly "read_spef -path $name $file" {read_spef -path $name $file}
  }
  quietly "read_spef $stitched" {read_spef $stitched}
}

# every loaded net annotated
# The clock tree's load cells leave their outputs open and unused inputs drive nothing, so a driver
# without loads is only counted.
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}
set annotated "not checked"
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [string trim [sta::redirect_string_end] \n] \n]
  set listed {unannotated {} partially {}}
  set found {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [lindex $kind 0]
      dict set found $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $section $name
    } elseif {$section ne "partially" || ![regexp {^  \S+$} $line]} {
      fail "report_parasitic_annotation line not understood: $line"
    }
  }
  foreach section {unannotated partially} {
    if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
      fail "report_parasitic_annotation did not list every $section driver"
    }
  }
  set loaded {}
  set unloaded 0
  foreach name [dict get $listed unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "report_parasitic_annotation names $name, which is no pin"
    }
    if {[wire_loads $pin]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  set partial [dict get $listed partially]
  set annotated "[llength $loaded] drivers of loaded nets without parasitics, [llength $partial] partly without,\
    $unloaded drivers without loads"
  puts "parasitics: $annotated"
  if {[llength $loaded] || [llength $partial]} {
    fail "$annotated, the first: [lindex [concat $loaded $partial] 0]"
  }
}

# The macros have a typical view only, so their delays carry twice the variation, as in each partition's
# own constraints. They are set before the SDC, whose port budgets time the whole design once.
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# constraints of the mode
# After the clock tree the port budgets count from the propagated clock, so clock_tree_built is set only
# for a run with parasitics. The SDC's set_load changes the top's port nets, whose parasitics are read
# again after it.
set ::clock_tree_built $with_parasitics
quietly "read_sdc $sdc" {read_sdc $sdc}
if {$with_parasitics} {
  quietly "read_spef $port_nets" {read_spef $port_nets}
}

# unconstrained endpoints, listed only, since the sign-off run of each level judges them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]

# the level that holds a pin, and the pin's name there
proc place {name} {
  set name [string map {\\ {}} $name]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return [list $partition [string range $name [string length $partition/] end]]
    }
  }
  return [list top $name]
}

# worst own slack in ps at each endpoint, from the level's sign-off run (rows: slack, min or max, check,
# output flag, slack in ns, endpoint, startpoint), and the register that each port budget counted from
# (rows: reference, clock, pin, latency in ns)
set own_references {}
proc own_slacks {file} {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  set channel [open $file]
  set slacks {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [llength $fields] == 4} {
      dict set ::own_references $file [lindex $fields 1] [lrange $fields 2 3]
    }
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - delay - - slack endpoint
    if {[llength $fields] != 7 || $delay ni {min max} || ![string is double -strict $slack]} {
      close $channel
      fail "$file: slack row not understood: $line"
    }
    set key [list $delay $endpoint]
    set slack [expr {$slack * 1000}]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $channel
  if {![dict size $slacks]} {
    fail "$file holds no slack"
  }
  return $slacks
}
set own {}
dict for {level file} $own_files {
  dict set own $level [own_slacks $file]
}

proc describe {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%9.1f ps  %s to %s" [get_property $path slack] $start $end]
}

proc full_path {path} {
  sta::redirect_string_begin
  sta::report_path_end $path
  return [sta::redirect_string_end]
}

set label [expr {$with_parasitics ? "with parasitics" : "WITHOUT PARASITICS, ideal clocks: an estimate, not a sign-off figure"}]
set report [open $report_file w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "# $mode mode, $process corner, $label"
say "# netlists: [dict values $netlists]"
say "# parasitics: [expr {$with_parasitics ? [dict values $spefs] : "none"}], $annotated"

# port budgets
# The SDC counts each budget from its clock's mean arrival at the registers, and flat those are the
# registers of every level, where the top's own run saw only its own.
if {[array exists ::clock_arrival::chosen]} {
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    set line [format "budget %-10s mean arrival %6.1f ps, reference %s" $clock [mean_clock_arrival $clock] $pin]
    set top_file [expr {[dict exists $own_files dfu] ? [dict get $own_files dfu] : ""}]
    if {$top_file ne "" && [dict exists $own_references $top_file $clock]} {
      lassign [dict get $own_references $top_file $clock] own_pin own_latency
      append line [format ", own run %s at %.1f ps" $own_pin [expr {$own_latency * 1000}]]
    }
    say $line
  }
}

set boundary [get_pins -of_objects [get_cells $partitions]]
set figures [list FIGURE flat $mode $process]
set flat_only {}
set flat_paths {}
set missed {}
foreach {check delay} {setup max hold min} {
  # worst path, and slack by capture clock
  set worst_paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst_paths]} {
    fail "no $check path"
  }
  set worst [lindex $worst_paths 0]
  set worst_slack [get_property $worst slack]
  say "$check worst     [describe $worst]"
  lappend figures ${check}_ps [format %.1f $worst_slack]
  set clocks {}
  foreach path $worst_paths {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $clocks $name] || $slack < [lindex [dict get $clocks $name] 0]} {
      dict set clocks $name [list $slack 0.0]
    }
  }

  # paths through a partition pin
  set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path [lrange $crossing 0 2] {
    say "$check crossing  [describe $path]"
  }
  if {[llength $crossing]} {
    lappend figures ${check}_crossing_ps [format %.1f [get_property [lindex $crossing 0] slack]]
  }

  # misses, each against its endpoint's slack in the level's own run
  set misses 0
  set known 0
  set failing {}
  if {$worst_slack < 0} {
    set failing [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0 \
      -sort_by_slack]
  }
  foreach path $failing {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    incr misses
    set clock [get_property $path endpoint_clock]
    if {$clock ne ""} {
      lassign [dict get $clocks [get_name $clock]] worst total
      dict set clocks [get_name $clock] [list $worst [expr {$total + $slack}]]
    }
    if {!$with_parasitics} continue
    lassign [place [get_full_name [get_property $path endpoint]]] instance endpoint
    set level [expr {$instance eq "top" ? "dfu" : [dict get $levels $instance]}]
    set key [list $delay $endpoint]
    if {[dict exists $own $level $key] && [dict get $own $level $key] < 0} {
      incr known
      continue
    }
    set own_slack [expr {[dict exists $own $level $key] ? [format "%.1f ps" [dict get $own $level $key]] : \
      [expr {[dict exists $own_files $level] ? "not timed" : "not compared"}]}]
    lappend flat_only "$check only flat [describe $path] (own run $own_slack)"
    lappend flat_paths [full_path $path]
  }
  dict for {name values} $clocks {
    say [format "%-6s %-10s wns %9.1f ps  tns %12.1f ps" $check $name {*}$values]
  }
  say "$check misses    $misses endpoints, $known of them missed in their level's own run too"
  lappend figures ${check}_misses $misses
  dict set missed $check $misses
}
lappend figures only_flat [llength $flat_only]

# endpoints near a hold miss, for the top's flat hold round (flow/dfu/flat_hold.tcl): each endpoint
# whose flat hold slack is under HOLD_TABLE_SLACK, with the level that holds it and its flat setup slack
set table_file [setting HOLD_TABLE ""]
if {$table_file ne ""} {
  if {!$with_parasitics} {
    fail "HOLD_TABLE asks for a run with parasitics"
  }
  set table_slack [setting HOLD_TABLE_SLACK 15]
  set near [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
    -slack_max $table_slack -sort_by_slack]
  set channel [open $table_file w]
  puts $channel "# $mode mode, $process corner: flat endpoints with hold slack under $table_slack ps:\
    endpoint, level instance, hold slack, setup slack (ps); written by scripts/flat_timing.tcl"
  # A later find_timing_paths frees the paths of the one before, so the endpoints and slacks are taken
  # first.
  set endpoints {}
  foreach path $near {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  set rows 0
  foreach entry $endpoints {
    lassign $entry pin slack
    set name [get_full_name $pin]
    set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    set setup [expr {[llength $setup_paths] ? [format %.1f [get_property [lindex $setup_paths 0] slack]] : "none"}]
    puts $channel [join [list $name [lindex [place $name] 0] [format %.1f $slack] $setup] \t]
    incr rows
  }
  close $channel
  say "hold table  $rows endpoints under $table_slack ps ($table_file)"
}

# misses that only the flat run finds, each with its path
foreach line $flat_only {
  say $line
}
foreach text $flat_paths {
  puts $report $text
}
if {$unconstrained ne ""} {
  puts $report "check_setup:\n$unconstrained"
}
say [join $figures]
close $report

if {[dict get $missed setup] || [dict get $missed hold]} {
  puts "FLAT FAIL: [dict get $missed setup] setup and [dict get $missed hold] hold endpoints miss,\
    [llength $flat_only] of them only flat, $label ($report_file)"
  exit 1
}
if {!$with_parasitics} {
  puts "FLAT ESTIMATE: no negative slack in $mode at $corner, $label ($report_file)"
  exit 0
}
puts "FLAT PASS: no negative slack in $mode at $corner ($report_file)"
