# cmt_slice: the hardened partition, placed eight times in cmt

export DESIGN_NAME = cmt_slice
export DESIGN_NICKNAME = cmt_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/cmt_slice

# Synthesis
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synth_memory.tcl

# SRAMs
# The kit has one typical view of each, used at both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view serves only sign-off's typical corner at the top.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# 146.016 um square, the outline at RTL freeze: 52% of the core in cells,
# taps and SRAMs. The side is a whole multiple of 0.432 um, the smallest
# step on both the site grid (0.054 um) and the M4/M5 track grid
# (0.048 um), so the top can place its slices on both. The core keeps
# 1.08 um (four rows) clear of the die edge for the pin access.
export DIE_AREA = 0 0 146.016 146.016
export CORE_AREA = 1.08 1.08 144.936 144.936
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Place
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_CHAINS = clk_core:0-31
