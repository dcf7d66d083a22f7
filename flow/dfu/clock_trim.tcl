# Top clock trim on the extraction, by whole delay buffers
# Sourced by flow/closure_fix.tcl in the top's second round of residual fixes, with the closed database
# and its extraction read for each corner. It is sourced at the fix stage's own level, so its names
# must not take that stage's (input, output, dir, block, before, fillers): dfu-12's first two tries
# named a net `input` and `output`, and the stage wrote its database under the net's name. The tree stage counted each item's delay buffers on the
# placed wire estimate (flow/dfu/post_cts.tcl). Routed and extracted, dfu-11's gated slices came late
# against the other port registers at SS: the fill port's head register 68 ps after their mean (814
# against 746 ps), the visibility slice 55 ps, the fused point slice 29 ps, so the clocks check's port
# window of 50 ps failed, and the head register's input paths missed setup by 65 ps.
# Each delay chain that the tree stage built (clk_core_delay_* ahead of a branch's first buffer, a
# gated slice's cluster, or a clock gate) is measured here by its registers' mean arrival at the slow
# corner, against the mean of all the top's registers, and loses or gains whole BUFx2 delay buffers
# (24 ps each at SS, as measured on dfu-11's chains) until it is within half a buffer of that mean.
# Partition pins are left as built: their insertion comes from the partitions' own runs. Nets whose
# pins change are routed again by the fix stage's sweep, and those of removed buffers here.
set trim_step 24.0
# arrivals are read by pin, which needs the timing graph built
report_worst_slack -max
set trim_half [expr {$trim_step / 2}]

source flow/dfu/clock_chains.tcl

# The chains (clock_delay_chains): each ends at the cell whose registers it clocks, and only a chain
# that ends on one cell, not a partition, is trimmed.
set block [ord::get_db_block]
set chains {}
foreach chain [clock_delay_chains $block] {
  set end_net [[[lindex $chain end] findITerm Y] getNet]
  set sinks {}
  foreach iterm [$end_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMaster] isBlock]} continue
  set registers {}
  clock_registers $end_net registers
  if {[llength $registers] == 0} continue
  lappend chains [list $chain $registers]
}

# The target is the mean arrival of the registers behind the clusters' second tap (clk_core_registers),
# the bulk of the top's registers, which the tree stage set against the partitions' insertion; their
# shared chain stays as built, so the crossings into and out of the partitions keep their balance.
set union {}
set target ""
foreach entry $chains {
  lassign $entry chain registers
  foreach pin $registers {
    dict set union $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  set end_net [[[lindex $chain end] findITerm Y] getNet]
  foreach iterm [$end_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] eq "clk_core_registers"} {
      set shared $chain
      set sum 0.0
      foreach pin $registers {
        set sum [expr {$sum + [dict get $union $pin]}]
      }
      set target [expr {$sum / [llength $registers]}]
      set target_count [llength $registers]
    }
  }
}
if {$target eq ""} {
  error "clock trim: no delay chain ahead of clk_core_registers"
}
puts [format "clock trim: %d chains, target %.1f ps (the mean of the %d registers behind clk_core_registers, SS)" \
  [llength $chains] $target $target_count]

# Chains nest: a gated slice's chain at the tap holds its clusters' chains below the gate, and the
# clusters' shared chain holds theirs. So the chains go outer first (most registers first), and each is
# judged on its registers' arrivals as measured, shifted by what the outer chains were given.
set shift {}
dict for {pin arrival} $union {
  dict set shift $pin 0.0
}
set chains [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $chains]
# The nets of removed buffers: a chain that loses buffers keeps its head, so the loads of each removed
# buffer move to the net that drove it, whose wires are destroyed for the sweep to route again.
set ::trim_nets {}
set ::trim_index 0
set removed 0
set added 0
foreach entry $chains {
  lassign $entry chain registers
  if {$chain eq $shared} continue
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [dict get $union $pin] + [dict get $shift $pin]}]
  }
  set now [expr {$sum / [llength $registers]}]
  set count [expr {int(round(($now - $target) / $trim_step))}]
  if {abs($now - $target) <= $trim_half || $count == 0} continue
  if {$count > 0} {
    set count [expr {min($count, [llength $chain] - 1)}]
    if {$count == 0} continue
  }
  foreach pin $registers {
    dict set shift $pin [expr {[dict get $shift $pin] - $count * $trim_step}]
  }
  set head [lindex $chain 0]
  set label [[lindex $chain end] getName]
  if {$count > 0} {
    # late: the buffers nearest the chain's end go, the head stays
    foreach inst [lrange [lreverse $chain] 0 [expr {$count - 1}]] {
      set trim_input [clock_remove_buffer $inst]
      dict set ::trim_nets [$trim_input getName] $trim_input
      incr removed
    }
    puts [format "clock trim: chain of %s, %d registers at %.1f ps, %d delay buffers removed" $label \
      [llength $registers] $now $count]
  } else {
    # early: buffers go ahead of the chain's head, beside it
    set location [$head getLocation]
    set place [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    for {set i 0} {$i < -$count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$head getName]/A] -location $place \
        -buffer_name clk_core_trim_$::trim_index -net_name clk_core_trim_net_$::trim_index
      incr ::trim_index
      incr added
    }
    puts [format "clock trim: chain of %s, %d registers at %.1f ps, %d delay buffers added" $label \
      [llength $registers] $now [expr {-$count}]]
  }
}
destroy_wires $::trim_nets
puts "clock trim: $removed delay buffers removed, $added added"

# clock pin slew
# dfu-11 read 122 ps at TT on 16 of the head register's clock pins, against 60. The leaf buffer of
# each clock pin over 90 ps at SS becomes a BUFx12f.
set upsized {}
dict for {pin arrival} $union {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew <= 90.0} continue
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx([0-9]+)} $master -> drive] && $drive < 12 && ![dict exists $upsized [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    dict set upsized [$inst getName] 1
    puts [format "clock trim: %s at %.1f ps, its driver %s (%s) made BUFx12f" $pin $slew [$inst getName] $master]
  } elseif {![dict exists $upsized [$inst getName]]} {
    dict set upsized [$inst getName] 0
    puts [format "clock trim: %s at %.1f ps, its driver %s (%s) left as it is" $pin $slew [$inst getName] $master]
  }
}
