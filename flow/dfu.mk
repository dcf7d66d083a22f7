export DESIGN_NAME = dfu_top
export DESIGN_NICKNAME = dfu
export SDC_FILE = $(PROJECT_DIR)/constraints/dfu_flow.sdc

# hardened partitions
# The partitions are black boxes in synthesis. slang elaborates a black box's body all the same, so the
# SRAMs inside the partitions must be known cells: synthesis reads their Liberty, although the top holds
# none and its later stages leave it out.
export SYNTH_BLACKBOXES = dfu_lane dfu_fusion
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_LIBS =

# after synthesis the partitions are read by the abstracts and timing views of their placed databases
export MACRO_LEFS = $(PROJECT_DIR)/build/lane/views/dfu_lane.lef $(PROJECT_DIR)/build/fusion/views/dfu_fusion.lef
# The top is placed against the views of the placed partitions, and from its clock tree on it reads those
# of the routed partitions (TOP_PARTITION_VIEWS = routed on the command line). The project's own scripts
# take the choice from PARTITION_VIEWS in their environment (flow/open.tcl); the make variable has a name
# of its own, since ORFS writes every make variable into vars.tcl, which those scripts source: under the
# shared name, the closure's PARTITION_VIEWS = routed was overwritten with placed, and the top's closure
# repaired against the placed partitions' views, whose clock pins carry every register's load (dfu-4).
TOP_PARTITION_VIEWS ?= placed
export PARTITION_SLOW_LIBS = $(foreach view,lane/views/$(TOP_PARTITION_VIEWS)/dfu_lane fusion/views/$(TOP_PARTITION_VIEWS)/dfu_fusion,$(PROJECT_DIR)/build/$(view)_slow.lib)
export PARTITION_FAST_LIBS = $(foreach view,lane/views/$(TOP_PARTITION_VIEWS)/dfu_lane fusion/views/$(TOP_PARTITION_VIEWS)/dfu_fusion,$(PROJECT_DIR)/build/$(view)_fast.lib)

# the top's GDS takes in the partitions' own
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/lane/closure/6_final.gds $(PROJECT_DIR)/build/fusion/closure/6_final.gds

# synthesis
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/dfu/canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 20000

# scan chains by clock domain
export SCAN_CHAINS = clk_core:20,21,22,23 clk_noc:24,25 clk_apb:26

# floorplan
# Channels between partitions are at most 12 um wide, and the spine between the two columns holds the
# top's datapath. The top routes on M1 to M7, with its supply mesh on M8 and M9.
export CHANNEL_WIDTH = 10.8
export SPINE_WIDTH = 54
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export SLOW_LIB_FILES += $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES += $(PARTITION_FAST_LIBS)
