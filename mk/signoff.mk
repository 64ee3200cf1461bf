# Whole sign-off: every level from the committed files to GDS, the sign-off
# command on each level, and the project's own checks and figures. It takes
# hours and runs outside CI; its failures are the next work.

.PHONY: signoff own-checks floorplan-final scan-shift-slice scan-shift-top ir-sum

# One sign-off run per level. Each writes its verdict line to a status
# file and never stops make, so that one pass reports every miss; the
# target then fails unless every level ends SIGNOFF PASS. A level's run is
# made again only when its layout or the sources that its bench, coverage
# and mutants read change, so a resumed make keeps the runs it has. The top's
# run follows the slice's, whose run its levels check reads; under make -j2
# the slice's run goes beside the top's flow and A0's beside B0's stage.
SIGNOFF_JOBS ?= 4
SIGNOFF_STATUS := $(BUILD)/signoff-status
SIGNOFF_SOURCES := $(shell git ls-files rtl tb models designs constraints eco 2>/dev/null)
signoff_level = mkdir -p $(SIGNOFF_STATUS); \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_STATUS)/$(1).log 2>&1; \
	echo "exit $$?: $$(tail -n 1 $(SIGNOFF_STATUS)/$(1).log)" > $@; cat $@

.PHONY: signoff-slice signoff-cmt signoff-b0
signoff-slice: $(SIGNOFF_STATUS)/cmt_slice
signoff-cmt: $(SIGNOFF_STATUS)/cmt
signoff-b0: $(SIGNOFF_STATUS)/cmt_b0

$(SIGNOFF_STATUS)/cmt_slice: $(SLICE)/6_final.gds $(SLICE_VIEWS) $(call content,signoff-slice,signoff/cmt_slice.toml signoff/cmt_slice.limits.toml signoff/pending runs/signoff.csv $(SIGNOFF_SOURCES))
	@$(call signoff_level,cmt_slice)

$(SIGNOFF_STATUS)/cmt: $(TOP)/6_final.gds $(SIGNOFF_STATUS)/cmt_slice $(call content,signoff-cmt,signoff/cmt.toml signoff/cmt.common.toml signoff/cmt.limits.toml signoff/pending runs/signoff.csv $(SIGNOFF_SOURCES))
	@$(call signoff_level,cmt)

$(SIGNOFF_STATUS)/cmt_b0: $(B0)/6_final.gds b0-rules $(SIGNOFF_STATUS)/cmt_slice $(call content,signoff-b0,signoff/cmt_b0.toml signoff/cmt.common.toml signoff/cmt_b0.limits.toml signoff/pending runs/signoff.csv $(SIGNOFF_SOURCES))
	@$(call signoff_level,cmt_b0)

signoff: $(SIGNOFF_STATUS)/cmt_slice $(SIGNOFF_STATUS)/cmt $(SIGNOFF_STATUS)/cmt_b0
	@status=0; \
	for level in cmt_slice cmt cmt_b0; do \
	  grep -q "^exit 0: SIGNOFF PASS $$level:" $(SIGNOFF_STATUS)/$$level || { echo "signoff: $$level not signed off: $$(cat $(SIGNOFF_STATUS)/$$level)"; status=1; }; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: floorplan-final reset-check xprop scan-shift-slice scan-shift-top ir-sum b0-rules b0-checks figures

# Drops of both levels added per rail, from their sign-off runs
ir-sum:
	python3 tests/ir_sum.py

scan-shift-slice:
	$(MAKE) --no-print-directory scan-shift LEVEL=cmt_slice

scan-shift-top:
	$(MAKE) --no-print-directory scan-shift LEVEL=cmt

# Utilization, shape, pins and chains of each level as routed
floorplan-final:
	@status=0; \
	python3 tests/floorplan_check.py cmt_slice --odb $(SLICE)/6_final.odb || status=1; \
	python3 tests/floorplan_check.py cmt --odb $(TOP)/6_final.odb || status=1; \
	python3 tests/floorplan_check.py cmt_b0 --odb $(B0)/6_final.odb || status=1; \
	exit $$status
