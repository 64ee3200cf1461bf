# cmt: the top, with eight placed copies of cmt_slice

export DESIGN_NAME = cmt
export DESIGN_NICKNAME = cmt
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/cmt

# Slice views
# Synthesis takes the slice from its Liberty, as a black box, and leaves its
# sources out: read with them, the black box keeps the slice's local
# parameters, which the netlist reader then rejects. The SRAMs' Liberty is
# listed only because the shared wrappers name them.
SLICE_VIEWS_DIR ?= $(PROJECT_DIR)/build/cmt_slice/results
export VERILOG_FILES := $(filter-out $(SOURCE_DIR)/rtl/slice/%,$(VERILOG_FILES))
export ADDITIONAL_LEFS = $(SLICE_VIEWS_DIR)/cmt_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS_DIR)/cmt_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS_DIR)/cmt_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS_DIR)/cmt_slice_fast.lib

# Floorplan
# 686.88 x 343.44 um, 2:1, the outline at RTL freeze: a 19.872 um west
# strip, four 146.016 um slices with three 11.664 um channels and a
# 47.952 um east strip across, two 146.016 um rows and a 51.408 um spine
# up. Width and height are whole sites and rows (0.054 and 0.27 um), so
# the core is the whole die and both rows of slices are flush with the
# die's edges. Every slice corner lies on the 0.432 um grid across and on
# the 0.048 um grid up (see the floorplan script).
export DIE_AREA = 0 0 686.88 343.44
export CORE_AREA = 0 0 686.88 343.44
# The floorplan script places the pins, and naming it here keeps the flow's
# own pin placer out.
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets stay on M5 to M7, where the trunk and H-tree's long wires have
# the least resistance and the tree builder's estimate (M5) holds.
export MIN_CLK_ROUTING_LAYER = M5

# Place
# The placer's routing estimate counts the slices' blocked layers, so 55% of
# its tiles overflow whatever it does. Routability mode then only inflates
# cells and reverts without end, and it stays off at the top.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Repair can drop a buffer on a long wire over a slice, up to 70 um from the
# nearest free row, so legalization may move cells that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 80}
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_CHAINS = clk_core:0-37 clk_cfg:38-39

# Clock tree
# The trunk, H-tree and column taps are built by script, the tree builder
# works only below the taps, and a hook after it balances each column's
# registers to the slices' own latency.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_balance.tcl
export CMT_SLICE_LATENCY_FILE = $(SLICE_VIEWS_DIR)/cmt_slice_latency.txt

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# GDS
# The slice's layout comes from its build, wherever its views are read from.
SLICE_RESULTS_DIR ?= $(SLICE_VIEWS_DIR)
export ADDITIONAL_GDS = $(SLICE_RESULTS_DIR)/6_final.gds
