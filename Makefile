# CMT engine: physical flow on OpenROAD-flow-scripts, one level at a time

FLOW_HOME ?= /opt/orfs/flow
# Thread count of every flow stage. The top's detailed routes, the longest
# stages, gain most from threads; results repeat exactly only at a fixed
# count, so the release run uses this default.
NUM_CORES ?= 12
SIGNOFF_MODE ?= func
export SIGNOFF_MODE

BUILD ?= $(CURDIR)/build

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. DFFHQx4 is the only flop with Q and has no scan twin, so
# synthesis must map to DFFHQN, which the floorplan swaps for SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# $(call orfs,LEVEL) runs the ORFS makefile for one level, results under
# build/LEVEL; $(call orfs_in,LEVEL,FOLDER) does so with results under FOLDER.
# Its steps run one after another (-j1) even under make -j, since each reads
# the one before.
orfs_in = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(2) \
	RESULTS_DIR=$(2)/results \
	LOG_DIR=$(2)/logs \
	REPORTS_DIR=$(2)/reports \
	OBJECTS_DIR=$(2)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
orfs = $(call orfs_in,$(1),$(BUILD)/$(1))

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

# Flow scripts up to placement; the later stages name their own.
FLOW_LIB := flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl flow/lib/repair_place.tcl flow/lib/report_place.tcl

.PHONY: all place ci-place
all: layout
place: slice-place top-place
layout: slice top
ci-place: slice-global-place

# Stages depend on stamps of their inputs' content, not on the files' dates
include mk/content.mk

# cmt_slice
SLICE := $(BUILD)/cmt_slice/results
SLICE_SETUP := flow/common.mk flow/cmt_slice/config.mk
SLICE_VIEWS := $(SLICE)/cmt_slice.lef $(SLICE)/cmt_slice_slow.lib $(SLICE)/cmt_slice_fast.lib $(SLICE)/cmt_slice_typ.lib
SLICE_EARLY_VIEWS := $(SLICE)/early/cmt_slice.lef $(SLICE)/early/cmt_slice_slow.lib $(SLICE)/early/cmt_slice_fast.lib

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-gds slice-abstract slice
slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-global-place: $(SLICE)/3_3_place_gp.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_route.odb
slice-final: $(SLICE)/6_final.odb
slice-eco: $(SLICE)/6_1_fill.odb
slice-gds: $(SLICE)/6_final.gds
slice-abstract: $(SLICE_VIEWS)
slice: slice-gds slice-abstract

$(SLICE)/1_synth.odb: $(call content,slice-synth,$(call design_files,cmt_slice) designs/cmt_slice.json constraints/cmt_slice.sdc $(SLICE_SETUP) flow/lib/synth_memory.tcl,$(DONT_USE_CELLS))
	$(call orfs,cmt_slice) clean_synth synth

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(call content,slice-floorplan,flow/cmt_slice/floorplan.tcl flow/cmt_slice/pdn.tcl $(FLOW_LIB) $(SLICE_SETUP))
	$(call orfs,cmt_slice) do-floorplan

$(SLICE)/3_3_place_gp.odb: $(SLICE)/2_floorplan.odb
	$(call orfs,cmt_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/3_place.odb: $(SLICE)/3_3_place_gp.odb
	$(call orfs,cmt_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(call content,slice-cts,flow/lib/cts_pre.tcl flow/lib/cts_post.tcl)
	$(call orfs,cmt_slice) do-cts

$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb
	$(call orfs,cmt_slice) do-5_1_grt

$(SLICE)/5_route.odb: $(SLICE)/5_1_grt.odb
	$(call orfs,cmt_slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed slice in place of the flow's fill step: setup,
# hold and slew repair with extracted parasitics and a new detailed route.
$(SLICE)/6_1_eco_fill.odb: $(SLICE)/5_route.odb $(call content,eco,flow/lib/eco.tcl flow/lib/eco_fill.tcl)
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_1_eco CMT_ECO_INPUT=$(SLICE)/5_route.odb
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_fill.tcl RUN_LOG_NAME_STEM=6_1_eco_fill
	mv $(SLICE)/6_1_fill.odb $@

# The new route of every net takes back a few picoseconds, so a last ECO
# swaps Vt, splits nets whose far sinks see too much slew, adds delay
# buffers, and routes only the nets it changed, in up to three sessions
# (route_passes, below).
$(SLICE)/6_1_fill.odb: $(SLICE)/6_1_eco_fill.odb $(call content,slice-finish,flow/cmt_slice/eco_finish.tcl flow/cmt_slice/eco_finish_fill.tcl)
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/cmt_slice/eco_finish.tcl RUN_LOG_NAME_STEM=6_2_finish CMT_FINISH_INPUT=$<
	$(call route_passes,$(call orfs,cmt_slice),flow/cmt_slice/eco_finish_fill.tcl,6_2_finish_fill,$(SLICE)/6_2_finish_again,CMT_FINISH_OUTPUT=$(basename $@))

$(SLICE)/6_final.odb: $(SLICE)/6_1_fill.odb
	$(call orfs,cmt_slice) do-6_report

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(call orfs,cmt_slice) do-gds

# Views, one session for each corner, so that each view has its own
# corner's delays. The early views come from placement and serve only the
# top's synthesis, which needs the slice's ports and not its timing.
$(SLICE_VIEWS) &: $(SLICE)/6_final.odb $(call content,abstract,flow/lib/abstract.tcl)
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow CMT_VIEW_STAGE=6_final
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast CMT_VIEW_STAGE=6_final
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ CORNERS=typ CMT_VIEW_STAGE=6_final

$(SLICE_EARLY_VIEWS) &: $(SLICE)/3_place.odb $(call content,abstract,flow/lib/abstract.tcl)
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_early_slow CORNERS=slow CMT_VIEW_STAGE=3_place
	$(call orfs,cmt_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_early_fast CORNERS=fast CMT_VIEW_STAGE=3_place

# cmt
# The top reads the slice's views from this build. Synthesis takes the
# early views, which have the slice's ports, so that the top is synthesized
# while the slice is routed. The floorplan and everything after it take the
# routed slice's views: the database keeps the LEF that its floorplan read,
# so a top placed on the early LEF would be routed on it too.
TOP := $(BUILD)/cmt/results
TOP_SETUP := flow/common.mk flow/cmt/config.mk

# Released views of the slice
# From its floorplan on, the top is laid out on the slice's views as
# released in views/cmt_slice (LEF, Liberty for three corners and the clock
# latency), so that it does not wait for the slice's route: on an empty
# build folder both levels are laid out side by side. The slice's layout
# still comes from its own build: its GDS goes into the top's, and sign-off
# reads its views from there. 'make slice-views-release' copies the views
# that the slice's build wrote into views/cmt_slice, to be committed with
# the change that made them. Before the top's GDS is written,
# slice-views-check compares the two byte for byte and stops the flow if
# any file differs or is missing: the top would then have been laid out on
# a slice that this checkout does not build.
# The top follows the released views' content, not their dates.
SLICE_RELEASE := views/cmt_slice
SLICE_VIEW_NAMES := cmt_slice.lef cmt_slice_slow.lib cmt_slice_fast.lib cmt_slice_typ.lib cmt_slice_latency.txt
SLICE_RELEASED := $(addprefix $(SLICE_RELEASE)/,$(SLICE_VIEW_NAMES))
SLICE_MATCH := $(BUILD)/checks/slice_views_match
SLICE_VIEWS_STAMP := $(call content,slice-views,$(SLICE_RELEASED))
orfs_top = $(call orfs,cmt) SLICE_VIEWS_DIR=$(CURDIR)/$(SLICE_RELEASE) SLICE_RESULTS_DIR=$(SLICE)
orfs_top_early = $(call orfs,cmt) SLICE_VIEWS_DIR=$(SLICE)/early

.PHONY: slice-views-release slice-views-check
slice-views-release: $(SLICE_VIEWS)
	mkdir -p $(SLICE_RELEASE)
	cp $(addprefix $(SLICE)/,$(SLICE_VIEW_NAMES)) $(SLICE_RELEASE)/

slice-views-check: $(SLICE_MATCH)
$(SLICE_MATCH): $(SLICE_VIEWS) $(SLICE_RELEASED)
	@rm -f $@; status=0; \
	for name in $(SLICE_VIEW_NAMES); do \
	  cmp $(SLICE)/$$name $(SLICE_RELEASE)/$$name || status=1; \
	done; \
	if [ $$status != 0 ]; then \
	  echo "slice-views-check: FAIL, the slice's build and $(SLICE_RELEASE) differ; run make slice-views-release, commit the views, and lay the top out again"; \
	  exit 1; \
	fi; \
	mkdir -p $(@D) && echo "slice-views-check: PASS, $(words $(SLICE_VIEW_NAMES)) files equal" | tee $@

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-grt top-route top-eco top-final top-gds top
top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-global-place: $(TOP)/3_3_place_gp.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/6_1_fill.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top: top-gds

$(TOP)/1_synth.odb: $(call content,top-synth,$(call design_files,cmt) designs/cmt.json constraints/cmt.sdc $(TOP_SETUP),$(DONT_USE_CELLS)) $(SLICE_EARLY_VIEWS)
	$(orfs_top_early) clean_synth synth

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(SLICE_VIEWS_STAMP) $(call content,top-floorplan,flow/cmt/floorplan.tcl flow/cmt/pdn.tcl $(FLOW_LIB) $(TOP_SETUP))
	$(orfs_top) do-floorplan

$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb
	$(orfs_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb
	$(orfs_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call content,top-cts,flow/cmt/clock.tcl flow/cmt/clock_balance.tcl flow/lib/cts_pre.tcl flow/lib/cts_post.tcl)
	$(orfs_top) do-cts

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb
	$(orfs_top) do-5_1_grt

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb
	$(orfs_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed top, as on the slice, with two rounds of repair.
$(TOP)/6_1_eco_fill.odb: $(TOP)/5_route.odb $(call content,eco,flow/lib/eco.tcl flow/lib/eco_fill.tcl)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_1_eco CMT_ECO_INPUT=$(TOP)/5_route.odb CMT_ECO_ROUNDS=2
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_fill.tcl RUN_LOG_NAME_STEM=6_1_eco_fill
	mv $(TOP)/6_1_fill.odb $@

# A finishing ECO spreads the repeaters of detoured port links, sizes up
# weak drivers, buffers slow clock leaves, delays early registers and fixes
# hold; every net is then routed again. The result is read again over the
# slice's current LEF, the grid gains its added straps, and the last setup
# and port hold misses get Vt swaps.
$(TOP)/6_1_finish.odb: $(TOP)/6_1_eco_fill.odb $(SLICE_VIEWS_STAMP) $(call content,top-finish,flow/cmt/eco_finish.tcl flow/cmt/eco_finish_route.tcl flow/cmt/eco_refresh.tcl flow/cmt/pdn_eco.tcl flow/cmt/eco_vt.tcl)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_finish.tcl RUN_LOG_NAME_STEM=6_2_finish CMT_FINISH_INPUT=$<
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_finish_route.tcl RUN_LOG_NAME_STEM=6_2_finish_route
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_refresh.tcl RUN_LOG_NAME_STEM=6_3_refresh_def CMT_REFRESH_STEP=def
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_refresh.tcl RUN_LOG_NAME_STEM=6_3_refresh CMT_REFRESH_STEP=db
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_vt.tcl RUN_LOG_NAME_STEM=6_4_vt
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_finish.sdc

# The closing ECO times the ports as sign-off does, spreads the port links
# that miss, buffers long wires and the port hold misses, routes again and
# swaps Vt on the new parasitics. The route of only the 2,029 changed nets
# around the others' held wires took 58 minutes for its first pass and
# about 50 for each later one in run 31, so every net is routed again.
# A held route runs in up to three sessions: a pass that leaves violations
# clears the nets near them, gives every net new guides and leaves the
# file AGAIN, and the next session routes them around the rest.
# $(call route_passes,ORFS COMMAND,SCRIPT,LOG STEM,AGAIN,SETTINGS)
route_passes = for pass in 1 2 3; do rm -f $(4); $(1) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)$$pass CMT_ROUTE_PASS=$$pass $(5) || exit 1; test -e $(4) || break; done

CLOSE_SCRIPTS := flow/cmt/eco_close.tcl flow/cmt/eco_close_route.tcl flow/cmt/eco_close_vt.tcl flow/cmt/links.tcl flow/cmt/port_skew.tcl flow/cmt/budgets.tcl flow/cmt/vt_swaps.tcl flow/cmt/clock_floor.tcl flow/lib/held_route.tcl
$(TOP)/6_1_close.odb: $(TOP)/6_1_finish.odb $(call content,top-close,$(CLOSE_SCRIPTS),CMT_CLOSE_ROUTE_ALL=1)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_5_close CMT_CLOSE_STEM=6_5_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_finish.sdc CMT_CLOSE_SPEF=$(TOP)/6_2_finish.spef
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_route.tcl RUN_LOG_NAME_STEM=6_5_close_route CMT_CLOSE_STEM=6_5_close CMT_CLOSE_SDC=$(TOP)/6_1_finish.sdc CMT_CLOSE_ROUTE_ALL=1
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_close.sdc

# A second round of the same ECO mends what the new route of every net
# left, and a last pass on the routed parasitics finds sign-off's reference
# registers again and judges port skew, setup and port hold by Vt alone. The route session routes only the changed nets around the held
# wires of the others when there are at most 200 of them, and every net
# again otherwise: run 32's 796 changed nets stood at 1,844 violations
# after the held route's first pass of 52 minutes.
$(TOP)/6_1_close2.odb: $(TOP)/6_1_close.odb $(call content,top-close2,$(CLOSE_SCRIPTS))
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_6_close CMT_CLOSE_STEM=6_6_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_close.sdc CMT_CLOSE_SPEF=$(TOP)/6_5_close.spef
	$(call route_passes,$(orfs_top),flow/cmt/eco_close_route.tcl,6_6_close_route,$(TOP)/6_6_close_again,CMT_CLOSE_STEM=6_6_close CMT_CLOSE_SDC=$(TOP)/6_1_close.sdc)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_vt.tcl RUN_LOG_NAME_STEM=6_6_close_vt CMT_CLOSE_STEM=6_6_close
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_close2.sdc

# A last round mends only what sign-off would still fail, with small
# margins, and always routes around the held wires, so that the rest of the
# block keeps the wires, and with them the timing, that the second round
# gave it. Its figures: run 36's record.
CLOSE_LAST := CMT_CLOSE_SETUP_MARGIN=3 CMT_CLOSE_PORT_HOLD_MARGIN=5 CMT_CLOSE_HOLD_MARGIN=3 CMT_CLOSE_SLEW_TARGET=300 CMT_CLOSE_CLOCK_SLEW=75
$(TOP)/6_1_close3.odb: $(TOP)/6_1_close2.odb $(call content,top-close3,$(CLOSE_SCRIPTS),$(CLOSE_LAST))
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_7_close CMT_CLOSE_STEM=6_7_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_close2.sdc CMT_CLOSE_SPEF=$(TOP)/6_6_close.spef $(CLOSE_LAST)
	$(call route_passes,$(orfs_top),flow/cmt/eco_close_route.tcl,6_7_close_route,$(TOP)/6_7_close_again,CMT_CLOSE_STEM=6_7_close CMT_CLOSE_SDC=$(TOP)/6_1_close2.sdc CMT_CLOSE_ROUTE_HELD=1)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_vt.tcl RUN_LOG_NAME_STEM=6_7_close_vt CMT_CLOSE_STEM=6_7_close
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_close3.sdc

# The same last round once more mends what the third one's route left: in
# run 36, the new wires of a spread output link and of a near high-fanout
# net (run 37's record).
$(TOP)/6_1_close4.odb: $(TOP)/6_1_close3.odb $(call content,top-close4,$(CLOSE_SCRIPTS),$(CLOSE_LAST))
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_8_close CMT_CLOSE_STEM=6_8_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_close3.sdc CMT_CLOSE_SPEF=$(TOP)/6_7_close.spef $(CLOSE_LAST)
	$(call route_passes,$(orfs_top),flow/cmt/eco_close_route.tcl,6_8_close_route,$(TOP)/6_8_close_again,CMT_CLOSE_STEM=6_8_close CMT_CLOSE_SDC=$(TOP)/6_1_close3.sdc CMT_CLOSE_ROUTE_HELD=1)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_vt.tcl RUN_LOG_NAME_STEM=6_8_close_vt CMT_CLOSE_STEM=6_8_close
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_close4.sdc

# The last round again with a clock floor and ceiling for flat skew
# (clock_floor.tcl). Run 37's flat check read the slices' registers from
# 491.0 to 579.0 ps at the slow corner, so the top's are held to 482 to
# 578 ps, which keeps the whole span 3 ps inside 100 ps. On run 37 (trial
# run 39) it moved 37 clock cells and left the top's registers at 482.0 to
# 576.2 ps (run 39's record).
#
# The round also judges clock slew at 63 ps, not 75: sign-off holds clock
# pins to 60 ps at the typical corner, which the flow does not load, and
# the typical slew has read up to 0.94 of the slow one (run 34's
# repack_give, 79.7 ps against 84.8 ps). At 75 ps, run 43's last round left
# two clock pins, 58 and 101 um from their fast-Vt leaf drivers, at 73.9
# and 72.3 ps slow, 64.5 and 63.7 ps typical, and sign-off failed them;
# over 63 ps slow they get a clock buffer along the wire (run 45's record).
# The setting comes last, so it overrides the one in CLOSE_LAST.
CLOSE_FLOOR := CMT_CLOSE_CLOCK_FLOOR=482 CMT_CLOSE_CLOCK_CEILING=578 CMT_CLOSE_CLOCK_SLEW=63
$(TOP)/6_1_close5.odb: $(TOP)/6_1_close4.odb $(call content,top-close5,$(CLOSE_SCRIPTS),$(CLOSE_LAST) $(CLOSE_FLOOR))
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_9_close CMT_CLOSE_STEM=6_9_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_close4.sdc CMT_CLOSE_SPEF=$(TOP)/6_8_close.spef $(CLOSE_LAST) $(CLOSE_FLOOR)
	$(call route_passes,$(orfs_top),flow/cmt/eco_close_route.tcl,6_9_close_route,$(TOP)/6_9_close_again,CMT_CLOSE_STEM=6_9_close CMT_CLOSE_SDC=$(TOP)/6_1_close4.sdc CMT_CLOSE_ROUTE_HELD=1)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_vt.tcl RUN_LOG_NAME_STEM=6_9_close_vt CMT_CLOSE_STEM=6_9_close
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_close5.sdc

# The last round once more, with the same settings, mends what the fifth
# round's held route left. In run 45 that route took net19846 around the
# held wires, from 141 to 242 um, and its load pin wire19846/A read 0.367 ns
# at the slow corner against 0.32 ns; the round has no repair after its
# route, so the sixth round's repair spreads that link's repeaters and
# routes only the nets it changes and their neighbours (52 in run 46).
$(TOP)/6_1_close6.odb: $(TOP)/6_1_close5.odb $(call content,top-close6,$(CLOSE_SCRIPTS),$(CLOSE_LAST) $(CLOSE_FLOOR))
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_10_close CMT_CLOSE_STEM=6_10_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_close5.sdc CMT_CLOSE_SPEF=$(TOP)/6_9_close.spef $(CLOSE_LAST) $(CLOSE_FLOOR)
	$(call route_passes,$(orfs_top),flow/cmt/eco_close_route.tcl,6_10_close_route,$(TOP)/6_10_close_again,CMT_CLOSE_STEM=6_10_close CMT_CLOSE_SDC=$(TOP)/6_1_close5.sdc CMT_CLOSE_ROUTE_HELD=1)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_vt.tcl RUN_LOG_NAME_STEM=6_10_close_vt CMT_CLOSE_STEM=6_10_close
	mv $(TOP)/6_1_fill.odb $@
	cp $(TOP)/6_1_fill.sdc $(TOP)/6_1_close6.sdc

# And once more: each held route moves a few clock arrivals. Run 46's
# sixth round routed the leaf net of the repack clock again among its 52
# nets, and u_cmd_merge.repack_give/SI then read -2.2 ps of hold at the
# fast corner (+3.6 ps or more after the fifth round). This round has no
# clock floor: run 47's first try, with the floor, moved no clock cell, and
# its hold swaps, each taken back for setup, left the timer reading that pin
# at +3.1 ps where the route session had read -2.2 ps, so that it added no
# hold buffer. Without the floor, the round's hold pass gives the pin a
# buffer (run 47's record).
CLOSE_SEVENTH := CMT_CLOSE_CLOCK_SLEW=63
$(TOP)/6_1_fill.odb: $(TOP)/6_1_close6.odb $(call content,top-close7,$(CLOSE_SCRIPTS),$(CLOSE_LAST) $(CLOSE_SEVENTH))
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close.tcl RUN_LOG_NAME_STEM=6_11_close CMT_CLOSE_STEM=6_11_close CMT_CLOSE_INPUT=$< CMT_CLOSE_SDC=$(TOP)/6_1_close6.sdc CMT_CLOSE_SPEF=$(TOP)/6_10_close.spef $(CLOSE_LAST) $(CLOSE_SEVENTH)
	$(call route_passes,$(orfs_top),flow/cmt/eco_close_route.tcl,6_11_close_route,$(TOP)/6_11_close_again,CMT_CLOSE_STEM=6_11_close CMT_CLOSE_SDC=$(TOP)/6_1_close6.sdc CMT_CLOSE_ROUTE_HELD=1)
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/cmt/eco_close_vt.tcl RUN_LOG_NAME_STEM=6_11_close_vt CMT_CLOSE_STEM=6_11_close

$(TOP)/6_final.odb: $(TOP)/6_1_fill.odb $(call content,top-final,flow/cmt/final_rc.tcl)
	$(orfs_top) do-6_final.sdc do-6_report

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds | $(SLICE_MATCH)
	$(orfs_top) do-gds

# Any other ORFS target of one level, e.g. make slice-orfs-gui_place
.PHONY: slice-orfs-% top-orfs-%
slice-orfs-%:
	$(call orfs,cmt_slice) $*
top-orfs-%:
	$(orfs_top) $*

-include $(filter-out mk/content.mk,$(wildcard mk/*.mk))
