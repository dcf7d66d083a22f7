proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "NOC FAIL: $message"
  exit 1
}

set netlist [setting NETLIST build/dfu/6_final.v]
set interface [setting INTERFACE doc/interface.rst]
set stages 2
foreach file [list $netlist $interface] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# link ports from the interface specification
# Each row of its port table starts with the port names, then gives direction and width.
set channel [open $interface]
set text [read $channel]
close $channel
set expected {}
foreach {row names direction width} [regexp -all -inline {\n   \* - ([^\n]+)\n     - (in|out)\n     - (\d+)\n} $text] {
  foreach name [regexp -all -inline {``noc_\w+``} $names] {
    dict set expected [string trim $name `] [list $direction $width]
  }
}
if {[dict size $expected] == 0} {
  fail "$interface lists no noc_ port"
}

# the partner of each input: same signal, other edge
proc partner {name} {
  regexp {^noc_(s|n)_(\w+)$} $name -> edge signal
  return noc_[expr {$edge eq "s" ? "n" : "s"}]_$signal
}
dict for {name entry} $expected {
  set other [partner $name]
  if {![dict exists $expected $other] || [lindex [dict get $expected $other] 0] eq [lindex $entry 0] ||
      [lindex [dict get $expected $other] 1] != [lindex $entry 1]} {
    fail "$interface gives $name no output of the same width on the other edge"
  }
}

# cells and netlist
# The hardened partitions stay black boxes, so a link path that reaches one fails below.
set library [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
suppress_msg 1212
foreach threshold {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty [file join $library asap7sc7p5t_[format $group $threshold]]
  }
}
read_liberty $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $netlist
if {![link_design [setting TOP dfu_top]]} {
  fail "$netlist did not link"
}
foreach clock {clk_core clk_noc clk_apb} {
  create_clock -name $clock -period 1000 [get_ports $clock]
}

# netlist ports against the specification
set ports {}
foreach port [get_ports noc_*] {
  set name [get_full_name $port]
  regexp {^([^\[]+)} $name -> base
  dict lappend ports $base $name
}
dict for {base entry} $expected {
  lassign $entry direction width
  if {![dict exists $ports $base] || [llength [dict get $ports $base]] != $width} {
    fail "$netlist has [expr {[dict exists $ports $base] ? [llength [dict get $ports $base]] : 0}] bits of $base, the interface $width"
  }
  set actual [get_property [lindex [get_ports [lindex [dict get $ports $base] 0]] 0] direction]
  if {$actual ne [dict get {in input out output} $direction]} {
    fail "$base is an $actual port in $netlist"
  }
}
foreach base [dict keys $ports] {
  if {![dict exists $expected $base]} {
    fail "$netlist has a port $base that the interface does not list"
  }
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc cell_of {pin} {
  return [lindex [get_cells -of_objects $pin] 0]
}

proc clock_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      return [join [lsort [lmap clock $clocks {get_name $clock}]] +]
    }
  }
  return none
}

# Each walk gives {end stages} pairs, where an end is a port or the reason why the path left the link.
# A register counts only when entered or left through its data pin D, since SI and SE serve scan shift,
# and a chain's scan_out port is no end for the same reason.
proc forward {net count} {
  global registers seen
  if {$count > 4} {
    return [list "more than four register stages" $count]
  }
  if {[dict exists $seen forward,[get_full_name $net],$count]} {
    return {}
  }
  dict set seen forward,[get_full_name $net],$count 1
  set ends {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output" && ![string match scan_out* [get_full_name $port]]} {
      lappend ends [get_full_name $port] $count
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [cell_of $pin]
    set name [get_full_name $cell]
    set step $count
    if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
      lappend ends "reaches [get_property $cell ref_name] $name" $count
      continue
    }
    if {[dict exists $registers $name]} {
      set input [get_property $pin lib_pin_name]
      if {$input eq "SI"} continue
      if {$input ne "D"} {
        lappend ends "reaches $name/$input" $count
        continue
      }
      if {[clock_of $cell] ne "clk_noc"} {
        lappend ends "reaches $name on [clock_of $cell]" $count
        continue
      }
      incr step
    }
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} {
        lappend ends {*}[forward $next $step]
      }
    }
  }
  return $ends
}

proc backward {net count} {
  global registers seen
  if {$count > 4} {
    return [list "more than four register stages" $count]
  }
  if {[dict exists $seen backward,[get_full_name $net],$count]} {
    return {}
  }
  dict set seen backward,[get_full_name $net],$count 1
  set starts {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend starts [get_full_name $port] $count
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [cell_of $pin]
    set name [get_full_name $cell]
    if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
      lappend starts "driven by [get_property $cell ref_name] $name" $count
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set step $count
    if {[dict exists $registers $name]} {
      if {[clock_of $cell] ne "clk_noc"} {
        lappend starts "driven by $name on [clock_of $cell]" $count
        continue
      }
      set inputs [lmap input [get_pins -of_objects $cell -filter "direction==input"] {
        expr {[get_property $input lib_pin_name] eq "D" ? $input : [continue]}
      }]
      incr step
    }
    if {[llength $inputs] == 0} {
      lappend starts "driven by [get_property $cell ref_name] $name" $count
      continue
    }
    foreach input $inputs {
      set next [get_nets -quiet -of_objects $input]
      if {[llength $next] == 0} {
        lappend starts "[get_full_name $input] unconnected" $count
        continue
      }
      lappend starts {*}[backward $next $step]
    }
  }
  return $starts
}

# every path from each input bit to its partner bit, both ways
set faults {}
set paths 0
dict for {base entry} $expected {
  set direction [lindex $entry 0]
  foreach bit [dict get $ports $base] {
    set seen {}
    set net [get_nets -quiet $bit]
    set other [partner $base][string range $bit [string length $base] end]
    if {[llength $net] == 0 || $bit ni [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]} {
      lappend faults "$bit is connected to nothing"
      continue
    }
    if {$direction eq "in"} {
      set found [forward $net 0]
    } else {
      set found [backward $net 0]
    }
    if {[llength $found] == 0} {
      lappend faults "$bit: no path"
    }
    foreach {end count} [lsort -unique -stride 2 $found] {
      incr paths
      if {$end ne $other || $count != $stages} {
        lappend faults "$bit: $end after $count stages"
      }
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "NOC FAIL: [llength $faults] paths of the link without exactly $stages clk_noc stages or reaching other logic ($netlist)"
  exit 1
}
puts "NOC PASS: $paths paths between [dict size $ports] link ports, each through exactly $stages clk_noc stages ($netlist)"
