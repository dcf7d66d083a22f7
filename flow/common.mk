export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# threshold voltages
# LVT comes first, so it gives the flops and clock buffers; SLVT is held to a quarter of the cells.
export ASAP7_USE_VT = LVT SLVT

# the clock gate and the port driver of the specification are RVT cells
export RVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export RVT_SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export RVT_FAST_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LEFS += $(RVT_LEF) $(MACRO_LEFS)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LIBS += $(RVT_SLOW_LIBS) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dfu_pkg.sv \
                       $(filter-out %/dfu_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RVT_SLOW_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RVT_FAST_LIBS) $(MACRO_LIBS)
export SETUP_SLACK_MARGIN = 0

# scan
# Every plain flop becomes the scan flop at the floorplan, before the core is sized, and chains are
# stitched by location after global placement.
export PLAIN_FLOP = DFFHQNx1_ASAP7_75t_L
export SCAN_FLOP = SDFHx1_ASAP7_75t_L

# floorplan and placement
export CORE_MARGIN = 2.16
export MIN_ROUTING_LAYER = M2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# stages from the clock tree on
include $(PROJECT_DIR)/flow/route.mk
