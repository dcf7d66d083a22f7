export DESIGN_NAME = dfu_top
export DESIGN_NICKNAME = dfu
export SDC_FILE = $(PROJECT_DIR)/constraints/dfu_flow.sdc

# the partitions are hardened blocks, read by their abstracts
export SYNTH_BLACKBOXES = dfu_lane dfu_fusion
export MACRO_LEFS = $(PROJECT_DIR)/build/lane/dfu_lane.lef $(PROJECT_DIR)/build/fusion/dfu_fusion.lef
export MACRO_LIBS = $(PROJECT_DIR)/build/lane/dfu_lane.lib $(PROJECT_DIR)/build/fusion/dfu_fusion.lib

# synthesis
export SYNTH_HIERARCHICAL = 0

# floorplan
export MAX_ROUTING_LAYER = M7

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
