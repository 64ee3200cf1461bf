# Held route test case on the ASAP7 platform: built to its detailed route
# for tests/held_route_check.tcl
export PLATFORM = asap7
export DESIGN_NAME = held_route_case
export VERILOG_FILES = $(dir $(DESIGN_CONFIG))held_route_case.v
export SDC_FILE = $(dir $(DESIGN_CONFIG))held_route_case.sdc
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
export PLACE_DENSITY = 0.5
export SKIP_LAST_GASP = 1
