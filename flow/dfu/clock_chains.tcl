# The top's clock as the tree stage built it: registers below a clock net, and its delay chains
# Sourced by flow/dfu/clock_trim.tcl and flow/dfu/path_fix.tcl.

# the CLK pins of the registers below a clock net, through clock buffers, inverters and clock gates,
# appended to the list named registers_name (database names); partitions are left out
proc clock_registers {net registers_name} {
  upvar $registers_name registers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} {
      clock_registers [[$inst findITerm GCLK] getNet] registers
    } elseif {[$master isSequential]} {
      lappend registers [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        clock_registers [$output getNet] registers
      }
    }
  }
}

# The delay chains (clk_core_delay_*), each a list of its buffers from the first: each delay buffer
# whose input is not driven by another one heads a chain, and the chain ends at the first cell that
# is not a delay buffer.
proc clock_delay_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match clk_core_delay_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clk_core_delay_* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set last $inst
    while {1} {
      set next ""
      foreach iterm [[[$last findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clk_core_delay_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set last $next
    }
    lappend chains $chain
  }
  return $chains
}

# a buffer removed, its loads moved to the net that drove it; returns that net
proc clock_remove_buffer {inst} {
  set feed [[$inst findITerm A] getNet]
  set gone [[$inst findITerm Y] getNet]
  foreach iterm [$gone getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
  return $feed
}
