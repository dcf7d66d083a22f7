export DESIGN_NAME = dfu_lane
export DESIGN_NICKNAME = lane
export SDC_FILE = $(PROJECT_DIR)/constraints/lane_flow.sdc

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 20000

# scan chains by clock domain
export SCAN_CHAINS = clk_core:0,1,2,3

# floorplan
export CORE_UTILIZATION = 54
export CORE_SIZE = 155.952 156.06
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.60

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
