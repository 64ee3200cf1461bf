# Whole sign-off: every level from the committed files to GDS, the sign-off
# command on each level, and the project's own checks and figures. It takes
# hours and runs outside CI; its failures are the next work.

.PHONY: signoff own-checks floorplan-final scan-shift-slice scan-shift-top

signoff: layout
	signoff run signoff/cmt_slice.toml
	signoff run signoff/cmt.toml
	$(MAKE) -k own-checks

own-checks: floorplan-final reset-check xprop scan-shift-slice scan-shift-top figures

scan-shift-slice:
	$(MAKE) --no-print-directory scan-shift LEVEL=cmt_slice

scan-shift-top:
	$(MAKE) --no-print-directory scan-shift LEVEL=cmt

# Utilization, shape, pins and chains of each level as routed
floorplan-final:
	@status=0; \
	python3 tests/floorplan_check.py cmt_slice --odb $(SLICE)/6_final.odb || status=1; \
	python3 tests/floorplan_check.py cmt --odb $(TOP)/6_final.odb || status=1; \
	exit $$status
