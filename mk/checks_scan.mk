# Scan shift, reset X and reset structure checks, each on what the flow has built

CHECKS_OUT := $(BUILD)/checks

# The routed database once it exists, the placed one before
level_database = $(firstword $(wildcard $(BUILD)/$(1)/results/6_final.odb $(BUILD)/$(1)/results/3_place.odb) $(BUILD)/$(1)/results/6_final.odb)

.PHONY: scan-shift xprop reset-check checks-scan-test

# make scan-shift LEVEL=cmt_slice|cmt [SCAN_DATABASE=...] [SCAN_SLICE_DATABASE=...]
LEVEL ?=
SCAN_DATABASE ?= $(call level_database,$(LEVEL))
SCAN_SLICE_DATABASE ?= $(call level_database,cmt_slice)
scan-shift:
	@test -n "$(LEVEL)" || { echo "scan-shift: give LEVEL=cmt_slice or LEVEL=cmt"; exit 2; }
	python3 tests/scan_shift.py $(LEVEL) $(SCAN_DATABASE) \
	  --chains $(BUILD)/$(LEVEL)/reports/scan_chains.txt \
	  $(if $(filter cmt,$(LEVEL)),--slice $(SCAN_SLICE_DATABASE) --slice-chains $(BUILD)/cmt_slice/reports/scan_chains.txt) \
	  --out $(CHECKS_OUT)/scan_shift/$(LEVEL)

xprop:
	python3 tests/xprop_sim.py --out $(CHECKS_OUT)/xprop

# Both levels on the routed netlist, or the synthesized one before routing;
# one level with LEVEL=... and RESET_NETLIST=...
level_netlist = $(firstword $(wildcard $(BUILD)/$(1)/results/6_final.v $(BUILD)/$(1)/results/1_2_yosys.v) $(BUILD)/$(1)/results/1_2_yosys.v)
RESET_LEVELS = $(or $(LEVEL),cmt_slice cmt)
reset-check:
	@status=0; for level in $(RESET_LEVELS); do \
	  case $$level in \
	    cmt_slice) netlist=$(or $(RESET_NETLIST),$(call level_netlist,cmt_slice)) ;; \
	    *) netlist=$(or $(RESET_NETLIST),$(call level_netlist,cmt)) ;; \
	  esac; \
	  python3 tests/reset_check.py $$level $$netlist --out $(CHECKS_OUT)/reset_check/$$level || status=1; \
	done; exit $$status

# Failing cases of the three checks
checks-scan-test:
	python3 tests/test_reset_check.py
	python3 tests/test_xprop_sim.py
	python3 tests/test_scan_shift.py
