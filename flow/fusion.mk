export DESIGN_NAME = dfu_fusion
export DESIGN_NICKNAME = fusion
export SDC_FILE = $(PROJECT_DIR)/constraints/fusion_flow.sdc

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 20000

# scan chains by clock domain
export SCAN_CHAINS = clk_core:0,1,2,3

# floorplan
export CORE_UTILIZATION = 52
export CORE_SIZE = 137.484 137.7
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
