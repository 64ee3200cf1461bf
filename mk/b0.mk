# Revision B0: ECO on A0's routed top, in a build folder of its own

B0_BUILD := $(BUILD)/cmt_b0
B0 := $(B0_BUILD)/results
orfs_b0 = $(call orfs_in,cmt,$(B0_BUILD)) SLICE_VIEWS_DIR=$(SLICE)

.PHONY: b0 b0-eco b0-final b0-rules b0-rules-test
b0-eco: $(B0)/6_1_fill.odb
b0-final: $(B0)/6_final.odb
b0: $(B0)/6_final.gds b0-rules

# Pin move, corridor buffers and global route, then the detailed route of
# the media nets, their timing with hold buffers taken off, the route of the
# nets that this merges and the last Vt swaps, and fill, each in a session
# of its own.
$(B0)/6_1_fill.odb: $(TOP)/6_final.odb flow/cmt/b0_eco.tcl flow/cmt/b0_route.tcl flow/cmt/b0_timing.tcl flow/cmt/b0_reroute.tcl flow/cmt/b0_sta.tcl flow/cmt/budgets.tcl flow/cmt/vt_swaps.tcl flow/cmt/b0_guard.tcl flow/cmt/corridor.tcl flow/lib/eco_fill.tcl flow/lib/pins.tcl flow/lib/held_route.tcl
	$(orfs_b0) run RUN_SCRIPT=$(CURDIR)/flow/cmt/b0_eco.tcl RUN_LOG_NAME_STEM=6_1_b0_eco CMT_ECO_INPUT=$(TOP)/6_final.odb CMT_B0_PORTS='media_*'
	$(call route_passes,$(orfs_b0),flow/cmt/b0_route.tcl,6_1_b0_route,$(B0)/b0_route_again,)
	$(orfs_b0) run RUN_SCRIPT=$(CURDIR)/flow/cmt/b0_timing.tcl RUN_LOG_NAME_STEM=6_1_b0_timing CMT_B0_PORTS='media_*'
	$(call route_passes,$(orfs_b0),flow/cmt/b0_reroute.tcl,6_1_b0_reroute,$(B0)/b0_reroute_again,CMT_B0_PORTS='media_*')
	$(orfs_b0) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_fill.tcl RUN_LOG_NAME_STEM=6_1_b0_fill

$(B0)/6_final.odb: $(B0)/6_1_fill.odb
	$(orfs_b0) do-6_report
	cp $(B0)/6_1_fill.sdc $(B0)/6_final.sdc

$(B0)/6_final.gds: $(B0)/6_final.odb $(SLICE)/6_final.gds
	$(orfs_b0) do-gds

# ECO rules of B0 against A0, from the two databases
b0-rules: $(B0)/6_final.odb
	python3 tests/b0_rules.py $(TOP)/6_final.odb $(B0)/6_final.odb --out $(BUILD)/checks/b0_rules

# Failing cases of the rules, on copies of the placed slice
b0-rules-test: $(SLICE)/3_place.odb
	B0_RULES_DATABASE=$(SLICE)/3_place.odb python3 tests/test_b0_rules.py

# Own checks on B0
# These read B0's database as built and never build it. A0's chain report
# serves B0, because the ECO keeps every chain, and the shift through B0's
# netlist shows whether it does.
B0_CHECKS = $(CHECKS_OUT)/b0
B0_FIGURES = $(FIGURES)/b0
B0_SIGNOFF = $(BUILD)/signoff/cmt_b0
B0_FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: b0-checks b0-scan-shift b0-flat-timing b0-clock-skew b0-idle-power b0-ir-sum
.PHONY: $(B0_FLAT_SESSIONS:%=b0-flat-%)

b0-checks: b0-scan-shift b0-flat-timing b0-clock-skew b0-idle-power b0-ir-sum

b0-scan-shift:
	python3 tests/scan_shift.py cmt $(B0)/6_final.odb --chains $(BUILD)/cmt/reports/scan_chains.txt \
	  --slice $(SLICE)/6_final.odb --slice-chains $(BUILD)/cmt_slice/reports/scan_chains.txt \
	  --out $(B0_CHECKS)/scan_shift

$(B0_FLAT_SESSIONS:%=b0-flat-%): b0-flat-%:
	python3 tests/flat_timing.py run --mode $(word 1,$(subst -, ,$*)) --corner $(word 2,$(subst -, ,$*)) \
	  $(figures_inputs) --top-results $(B0) --out $(B0_FIGURES)/flat_timing

b0-flat-timing: $(B0_FLAT_SESSIONS:%=b0-flat-%)
	python3 tests/flat_timing.py judge --out $(B0_FIGURES)/flat_timing

b0-clock-skew: b0-flat-func-slow
	python3 tests/clock_skew.py --session $(B0_FIGURES)/flat_timing/func_slow --out $(B0_FIGURES)/clock_skew

b0-idle-power:
	python3 tests/idle_power.py $(figures_inputs) --top-results $(B0) --out $(B0_FIGURES)/idle_power

# The top's drop comes from B0's own sign-off run, which only a whole
# signoff run signoff/cmt_b0.toml writes.
b0-ir-sum:
	@test -f $(B0_SIGNOFF)/report.json || { echo "b0-ir-sum: FAIL: no sign-off run of B0 in $(B0_SIGNOFF)"; exit 1; }
	python3 tests/ir_sum.py --top $(B0_SIGNOFF) --out $(B0_FIGURES)/ir_sum
