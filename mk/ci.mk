# Landing checks, run by .ci/run on a clean checkout

CI_OUT := build/ci
SIGNOFF_CORES ?= 8

.PHONY: ci ci-unit ci-bench ci-early ci-floorplan ci-scan ci-b0 ci-held-route

ci: ci-unit ci-bench ci-early ci-floorplan ci-scan ci-b0 ci-held-route

# Own scripts and their failing cases
ci-unit:
	python3 tests/test_model.py
	python3 tests/test_floorplan_check.py
	python3 tests/test_reset_check.py
	python3 tests/test_xprop_sim.py
	python3 tests/test_ir_sum.py
	python3 tests/test_handoff_views.py
	$(MAKE) --no-print-directory figures-unit

# Bench and mutants of both levels
# Sign-off's goals include the die area, which only a run on a layout
# measures, so the goals check is left to the whole run. The hit latency and
# throughput goals are judged here by the project's script on the bench's
# own logs, against the same bounds.
ci-bench:
	signoff run signoff/cmt.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cmt-bench
	signoff run signoff/cmt_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cmt_slice-bench
	python3 tests/perf_figures.py --logs $(CI_OUT)/cmt-bench/bench --out $(CI_OUT)/perf_figures

# Constraints and taps of every level before routing
ci-early: $(SLICE)/3_3_place_gp.odb $(TOP)/1_synth.odb
	signoff run signoff/cmt_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE)/3_3_place_gp.odb --out $(CI_OUT)/cmt_slice-early
	signoff run signoff/cmt.toml -j $(SIGNOFF_CORES) --early $(TOP)/1_2_yosys.v --out $(CI_OUT)/cmt-early

# Floorplan, macro, supply and scan targets on the slice as placed globally, and their failing cases
# The open items in signoff/pending belong to the routed databases, so the
# slice at global placement is held to every target with none of them.
ci-floorplan: $(SLICE)/3_3_place_gp.odb
	python3 tests/floorplan_check.py cmt_slice --odb $(SLICE)/3_3_place_gp.odb --pending /dev/null
	python3 tests/test_floorplan_faults.py $(SLICE)/3_3_place_gp.odb cmt_slice

# Scan shift through the slice's chains as stitched at global placement, and its failing cases
ci-scan: $(SLICE)/3_3_place_gp.odb
	SCAN_SHIFT_SLICE_DATABASE=$(SLICE)/3_3_place_gp.odb python3 tests/test_scan_shift.py

# The B0 rules' failing cases, on copies of the placed slice
ci-b0: b0-rules-test

# The held route of the closing rounds and of B0's stage, on a small block
# routed on the ASAP7 platform (tests/cases/held_route), and its failing cases
HELD_CASE := $(BUILD)/tests/held_route
ci-held-route: $(HELD_CASE)/results/5_route.odb
	python3 tests/test_held_route.py

held_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/tests/cases/held_route/config.mk \
	WORK_HOME=$(HELD_CASE) RESULTS_DIR=$(HELD_CASE)/results LOG_DIR=$(HELD_CASE)/logs \
	REPORTS_DIR=$(HELD_CASE)/reports OBJECTS_DIR=$(HELD_CASE)/objects NUM_CORES=2
.PHONY: held-route-check
$(HELD_CASE)/results/5_route.odb: $(call content,held-case,tests/cases/held_route/config.mk tests/cases/held_route/held_route_case.v tests/cases/held_route/held_route_case.sdc)
	rm -rf $(HELD_CASE)
	$(held_orfs) route
held-route-check: $(HELD_CASE)/results/5_route.odb
	$(held_orfs) run RUN_SCRIPT=$(CURDIR)/tests/held_route_check.tcl RUN_LOG_NAME_STEM=held_route_check
	grep -q "^held route check: PASS" $(HELD_CASE)/logs/held_route_check.log
