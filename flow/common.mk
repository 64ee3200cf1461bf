# Settings shared by cmt_slice and cmt

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_LIB := $(PROJECT_DIR)/flow/lib
export FLOW_LIB

export PLATFORM = asap7

# Design files come from the level's design description, so that the
# flow and the sign-off configuration read one list.
design_json = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d[sys.argv[2]] or []))'
SOURCE_DIR ?= $(PROJECT_DIR)
DESIGN_JSON ?= $(SOURCE_DIR)/designs/$(DESIGN_NAME).json
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES := $(addprefix $(SOURCE_DIR)/,$(shell $(design_json) $(DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(SOURCE_DIR)/,$(shell $(design_json) $(DESIGN_JSON) inc))
endif
export SDC_FILE ?= $(SOURCE_DIR)/constraints/$(DESIGN_NAME).sdc
export SIGNOFF_MODE ?= func

# The constraints leave scan_en free when this is set, so that placement and
# repair see the scan paths at the functional period.
export CMT_SCAN_FREE = 1

# Corners
# Synthesis maps at the slow corner, and every OpenROAD stage times the
# slow and the fast corner. Each level adds its macros to both lists.
export CORNER = WC
export CORNERS = slow fast

# Synthesis
# LVT comes first because it gives the flops and clock buffers; ABC takes
# SLVT only where the delay script needs it.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
# The constraints give the period through a variable, which the flow's own
# parser cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Scan
# The swap follows the floorplan's timing repair, which would otherwise
# stall on scan_en while that net is still unbuffered. Synchronizers stay out
# of the chains.
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl
export SCAN_ENABLE = scan_en
export SCAN_SKIP_MODULES = cmt_sync cmt_reset_sync
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_MAX_LENGTH = 299

# Place
export POST_RESIZE_TCL = $(FLOW_LIB)/repair_place.tcl

# Reports
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/report_place.tcl

# Clock tree
# The flow's own repair after the tree would time the ports against the
# ideal clock, so repair runs in the hook after the constraints are read
# again with the tree built. The hook finds them under CMT_SDC, because the
# flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LIB)/cts_post.tcl
export CMT_SDC := $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Repair margins, in ps
# Hold inside a slice reads a few ps worse in flat timing than alone, and
# setup gains back 20 ps or more from global to detailed routing.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5
