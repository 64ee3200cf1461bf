# Own figures beside signoff: flat timing, clk_core tree, SLVT share, idle power, hit latency and throughput, layout pictures
#
# Each script writes result.json and result.txt under build/figures/NAME and exits 0 on a pass, 1 on a miss
# or on anything it cannot read or run, and 2 when the targets are met only on an estimate. Until the flow
# routes, run them on the placed databases with estimated parasitics:
#
#   make -k figures FIGURES_STAGE=place FIGURES_ESTIMATE=--no-spef

FIGURES := build/figures
FIGURES_STAGE ?= final
FIGURES_ESTIMATE ?=
FIGURES_THREADS ?= 4
figures_inputs = --stage $(FIGURES_STAGE) $(FIGURES_ESTIMATE) --threads $(FIGURES_THREADS)

.PHONY: figures figures-unit figures-flat-timing figures-clock-skew figures-slvt figures-idle-power
.PHONY: figures-perf figures-bench figures-layout

figures: figures-flat-timing figures-clock-skew figures-slvt figures-idle-power figures-perf

# Failing cases of every script
figures-unit:
	python3 -m unittest tests/test_flat_timing.py tests/test_clock_skew.py tests/test_slvt_share.py \
		tests/test_idle_power.py tests/test_perf_figures.py

# Flat timing, one sta session for each mode and corner
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
.PHONY: $(FLAT_SESSIONS:%=figures-flat-%)

$(FLAT_SESSIONS:%=figures-flat-%): figures-flat-%:
	python3 tests/flat_timing.py run --mode $(word 1,$(subst -, ,$*)) --corner $(word 2,$(subst -, ,$*)) $(figures_inputs)

figures-flat-timing: $(FLAT_SESSIONS:%=figures-flat-%)
	python3 tests/flat_timing.py judge

# Insertion and skew come from the functional session at the slow corner.
figures-clock-skew: figures-flat-func-slow
	python3 tests/clock_skew.py

figures-slvt:
	python3 tests/slvt_share.py --stage $(FIGURES_STAGE)

figures-idle-power:
	python3 tests/idle_power.py $(figures_inputs)

# The bench's own logs give the latency and throughput figures.
figures-bench:
	signoff run signoff/cmt.toml --only bench -j $(FIGURES_THREADS) --out $(FIGURES)/bench

figures-perf: figures-bench
	python3 tests/perf_figures.py

# Layout pictures, 800 px wide, from the newest database of each level
# The databases are read, never built here, so a missing one fails the
# target. The top's picture takes the slices' own cells and SRAMs from the
# slice's database, because the top's database holds only their outlines.
layout_picture_database = $(firstword $(wildcard $(foreach stage,6_final 5_route 3_place,$(BUILD)/$(1)/results/$(stage).odb)) $(BUILD)/$(1)/results/3_place.odb)
LAYOUT_PICTURE := openroad -python -exit -no_splash flow/lib/layout_image.py --width 800
.PHONY: figures-layout-slice figures-layout-top

figures-layout: figures-layout-slice figures-layout-top

figures-layout-slice:
	@mkdir -p $(FIGURES)/layout
	$(LAYOUT_PICTURE) --odb $(call layout_picture_database,cmt_slice) --image $(FIGURES)/layout/cmt_slice.png

figures-layout-top:
	@mkdir -p $(FIGURES)/layout
	$(LAYOUT_PICTURE) --odb $(call layout_picture_database,cmt) --slice-odb $(call layout_picture_database,cmt_slice) \
		--image $(FIGURES)/layout/cmt.png
