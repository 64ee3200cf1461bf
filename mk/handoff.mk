# Hand-off views of the slice and of both revisions of the top, with their pin order

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)_work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# The top's typical corner: the kit's typical cells and the slice's typical
# view. The reference stays for ORFS's own makefile to expand.
TOP_TYP_LIBS := $$(TC_NLDM_LIB_FILES) $(SLICE)/cmt_slice_typ.lib

.PHONY: handoff handoff-slice handoff-a0 handoff-b0 handoff-pins

handoff: handoff-slice handoff-a0 handoff-b0 handoff-pins

# $(call mode_sdc,LEVEL,RESULTS,FOLDER,NAME) writes NAME_MODE.sdc for each mode.
define mode_sdc
	for mode in $(VIEW_MODES); do \
	  $(call orfs_in,$(1),$(HANDOFF_WORK)/$(notdir $(3))) SLICE_VIEWS_DIR=$(SLICE) run \
	    RUN_SCRIPT=$(CURDIR)/flow/cmt/b0_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    CMT_VIEW_DATABASE=$(2)/6_final.odb CMT_VIEW_SPEF=$(2)/6_final.spef \
	    CMT_VIEW_MODE=$$mode CMT_VIEW_SDC=$(3)/$(4)_$$mode.sdc || exit 1; \
	done
endef

# The kit's extraction rules hold one corner, so each corner's SPEF is the
# same extraction under that corner's name.
define layout_views
	mkdir -p $(3)
	cp $(2)/6_final.gds $(3)/$(4).gds
	cp $(2)/6_final.v $(3)/$(4).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.spef $(3)/$(4)_$$corner.spef || exit 1; done
	$(call mode_sdc,$(1),$(2),$(3),$(4))
	python3 flow/lib/pin_table.py $(2)/6_final.odb --out $(3)/$(4)_pins.csv
endef

# Slice: its LEF and Liberty come from its own build.
handoff-slice: $(SLICE)/6_final.gds $(SLICE_VIEWS)
	$(call layout_views,cmt_slice,$(SLICE),$(HANDOFF)/cmt_slice,cmt_slice)
	cp $(SLICE_VIEWS) $(SLICE)/cmt_slice_latency.txt $(HANDOFF)/cmt_slice/
	cp $(BUILD)/cmt_slice/reports/scan_chains.txt $(HANDOFF)/cmt_slice/cmt_slice_scan_chains.txt

# Top: LEF and Liberty of each revision, one session for each corner, in a
# work folder that links the routed database and its extraction. These
# sessions read the constraints without their driving cell, because
# write_timing_model would count the clock pins' driver into every arc
# (10 ps on clk_core at the slow corner). The target stops if no line was
# taken out.
define top_views
	$(call layout_views,cmt,$(2),$(HANDOFF)/$(1),cmt)
	mkdir -p $(HANDOFF_WORK)/$(1)/results
	ln -sf $(2)/6_final.odb $(2)/6_final.spef $(HANDOFF_WORK)/$(1)/results/
	grep -v '^set_driving_cell' constraints/cmt.sdc > $(HANDOFF_WORK)/$(1)/cmt_views.sdc
	! cmp -s constraints/cmt.sdc $(HANDOFF_WORK)/$(1)/cmt_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs_in,cmt,$(HANDOFF_WORK)/$(1)) SLICE_VIEWS_DIR=$(SLICE) TYP_LIB_FILES='$(TOP_TYP_LIBS)' \
	    SDC_FILE=$(HANDOFF_WORK)/$(1)/cmt_views.sdc run \
	    RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner CMT_VIEW_STAGE=6_final || exit 1; \
	  cp $(HANDOFF_WORK)/$(1)/results/cmt_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; \
	done
	cp $(HANDOFF_WORK)/$(1)/results/cmt.lef $(HANDOFF_WORK)/$(1)/results/cmt_latency.txt $(HANDOFF)/$(1)/
	cp $(BUILD)/cmt/reports/scan_chains.txt $(HANDOFF)/$(1)/cmt_scan_chains.txt
endef

handoff-a0: $(TOP)/6_final.gds
	$(call top_views,a0,$(TOP))

# The ECO keeps every chain, so B0 takes A0's chain report.
handoff-b0: $(B0)/6_final.gds
	$(call top_views,b0,$(B0))

# The pin order of both revisions and what B0 changes
handoff-pins: handoff-a0 handoff-b0
	python3 flow/lib/pin_table.py --diff $(HANDOFF)/a0/cmt_pins.csv $(HANDOFF)/b0/cmt_pins.csv --out $(HANDOFF)/cmt_pins_a0_b0.csv

# Ports, pin layers, corner order and headers of every level's views
.PHONY: handoff-check

handoff-check:
	@status=0; \
	python3 tests/handoff_views.py $(HANDOFF)/cmt_slice cmt_slice || status=1; \
	python3 tests/handoff_views.py $(HANDOFF)/a0 cmt || status=1; \
	python3 tests/handoff_views.py $(HANDOFF)/b0 cmt || status=1; \
	exit $$status
