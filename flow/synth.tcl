source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays of registers
# An unpacked array of registers (a delay line's stages) is read as a memory. Mapped to flops here, one
# register a word, before the coarse pass could widen it: widened, eight stages became one word, whose
# flops took the first stage's name and left the others' RTL registers without a partner.
yosys proc
yosys memory -nowiden

# coarse synthesis with the hierarchy still whole
synth -run :fine

# hierarchy to keep
# Modules above the size threshold keep their boundary, and the edge guard always does because the late change replaces it alone.
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
if {[llength [tee -q -s result.string select -list-mod dfu_edge_guard]]} {
  setattr -mod -set keep_hierarchy 1 dfu_edge_guard
}

# fine synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# register names
# Flops take the name of the register they implement, so equivalence matches them by name.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# full adders, where an adder map is given
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# flops from the primary threshold alone
set flop_library [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_library {*}$lib_dont_use_args
opt

# logic mapping
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
