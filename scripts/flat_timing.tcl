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
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set partitions [concat $lanes u_fusion]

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
set process [dict get {slow SS fast FF} $corner]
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
  set expected [expr {$name eq "u_fusion" ? "dfu_fusion" : "dfu_lane"}]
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

# parasitics, one file for each copy of a partition
if {$with_parasitics} {
  foreach name $partitions {
    set file [dict get $spefs [expr {$name eq "u_fusion" ? "fusion" : "lane"}]]
    quietly "read_spef -path $name $file" {read_spef -path $name $file}
  }
  quietly "read_spef [dict get $spefs dfu]" {read_spef [dict get $spefs dfu]}
}

# constraints of the mode
# After the clock tree the port budgets count from the propagated clock, so clock_tree_built is set only
# for a run with parasitics. The SDC's set_load changes the top's port nets, whose parasitics are read
# again after it.
set ::clock_tree_built $with_parasitics
quietly "read_sdc $sdc" {read_sdc $sdc}
if {$with_parasitics} {
  quietly "read_spef [dict get $spefs dfu]" {read_spef [dict get $spefs dfu]}
}

# The macros have a typical view only, so their delays carry twice the variation, as in each partition's
# own constraints.
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# unconstrained endpoints, listed only, since the sign-off run of each level judges them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Found 0 unannotated drivers} $annotation]} {
    fail "nets without parasitics: [string trim $annotation]"
  }
}

# slack by capture clock
proc by_clock {delay} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict set total $name 0.0
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    dict set total $name [expr {[dict get $total $name] + [get_property $path slack]}]
  }
  set rows {}
  foreach name [lsort [dict keys $worst]] {
    lappend rows $name [dict get $worst $name] [dict get $total $name]
  }
  return $rows
}

set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
set label [expr {$with_parasitics ? "with parasitics" : "WITHOUT PARASITICS, ideal clocks: an estimate, not a sign-off figure"}]
set report [open $report_file w]
puts $report "# written by scripts/flat_timing.tcl: $mode mode, $corner corner, $label"
puts $report "# netlists: [dict values $netlists]"
puts $report "# parasitics: [expr {$with_parasitics ? [dict values $spefs] : "none"}]"
set negative 0
foreach {check delay} $checks {
  foreach {clock worst total} [by_clock $delay] {
    set line [format "%-6s %-10s wns %9.1f ps  tns %12.1f ps" $check $clock $worst $total]
    puts $report $line
    puts $line
    if {$worst < 0} {
      incr negative
    }
  }
}

# hold at endpoints inside each partition, against the partition's own run
# A standalone figure is the hold slack in ns of the partition's own sign-off at this mode and corner
# (figure hold_slack_MODE_CORNER_ns of its report), given as LANE_HOLD_NS or FUSION_HOLD_NS.
set endpoints [sta::endpoints]
foreach name $partitions {
  set worst ""
  foreach pin $endpoints {
    if {![string match $name/* [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no timed endpoint inside $name"
  }
  set own [setting [expr {$name eq "u_fusion" ? "FUSION_HOLD_NS" : "LANE_HOLD_NS"}] ""]
  if {$own eq ""} {
    set line [format "hold   %-10s worst %9.1f ps inside the partition, no standalone figure given" $name $worst]
  } else {
    set line [format "hold   %-10s worst %9.1f ps inside the partition, standalone %9.1f ps, difference %9.1f ps" \
      $name $worst [expr {$own * 1000}] [expr {$worst - $own * 1000}]]
  }
  puts $report $line
  puts $line
}

if {$unconstrained ne ""} {
  puts $report "check_setup:\n$unconstrained"
}
close $report

if {$negative} {
  puts "FLAT FAIL: $negative clocks with negative slack, $label ($report_file)"
  exit 1
}
if {!$with_parasitics} {
  puts "FLAT ESTIMATE: no negative slack in $mode at $corner, $label ($report_file)"
  exit 0
}
puts "FLAT PASS: no negative slack in $mode at $corner ($report_file)"
