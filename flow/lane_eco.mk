include $(dir $(lastword $(MAKEFILE_LIST)))lane.mk

# the eco revision's RTL, a patched copy made by make eco-rtl
export DESIGN_NICKNAME = lane_eco
export VERILOG_FILES = $(PROJECT_DIR)/build/eco/rtl/dfu_pkg.sv \
                       $(filter-out %/dfu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/build/eco/rtl/*.sv)))
