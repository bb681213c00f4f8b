# Full sign-off: rebuild to GDS from a clean checkout, then the tool and the project's own checks

.PHONY: signoff signoff-base signoff-run signoff-own

# Revision 1 is built and signed off first, and revision 2 is then made on its routed database.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-rev2 || status=1; \
	exit $$status

signoff-base: signoff-own
	@test ! -e build/signoff/binner/FAILED || { echo "signoff run failed: build/signoff/binner/report.json"; exit 1; }

# The tool's verdict is kept, and the own checks run whatever it was, so that one run shows every miss.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff-run: finish handoff
	signoff run signoff/binner.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/binner || touch build/signoff/binner/FAILED

# Every own check runs even when an earlier one fails, and the target fails if any did. The hand-off
# read-back compares the views with the sign-off report of the same database, so it follows the tool's run.
SIGNOFF_OWN := scan-flush xcheck latency slvt skew utilization rules clock-slew floorplan-check spare-check handoff-check

signoff-own: finish handoff signoff-run
	@failed=""; \
	for check in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED: $(SIGNOFF_OWN)"
