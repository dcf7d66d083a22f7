# partition cost
# The hierarchy threshold of synthesis needs a cost for every instanced module. A hardened partition adds
# nothing to the top's own logic, so it counts as zero.
setattr -mod -set gate_cost_equivalent 0 =dfu_lane =dfu_fusion

# partition instances without parameters
# slang hands a black box's local parameters and generate variables to its instances as parameters,
# which the netlist readers of the later stages do not accept. The partitions take no parameters, so
# every one is removed.
set cells_file $::env(OBJECTS_DIR)/partition_cells.rtlil
tee -q -o $cells_file dump t:dfu_lane t:dfu_fusion
set cells [open $cells_file]
set text [read $cells]
close $cells
foreach {match name} [regexp -all -inline -line {^\s*parameter (?:signed |real )?\\(\S+)} $text] {
  setparam -unset $name t:dfu_lane t:dfu_fusion
}
