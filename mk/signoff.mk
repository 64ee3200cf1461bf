# Whole sign-off: every level from the committed files to GDS, the sign-off
# command on each level, and the project's own checks and figures. It takes
# hours and runs outside CI; its failures are the next work.

.PHONY: signoff own-checks floorplan-final scan-shift-slice scan-shift-top ir-sum

# Each level's run goes on after another level fails, so that one pass
# reports every miss; the target fails if any of them did.
signoff: layout b0
	@status=0; \
	signoff run signoff/cmt_slice.toml || status=1; \
	signoff run signoff/cmt.toml || status=1; \
	signoff run signoff/cmt_b0.toml || status=1; \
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
