# Full sign-off: rebuild to GDS from a clean checkout, then the tool and the project's own checks

.PHONY: signoff signoff-eight signoff-four signoff-base signoff-run signoff-own

# The eight-lane block's revision 1 is built and signed off first, and its revision 2 is then made on that
# routed database. The four-lane block is built beside them, each flow at its own pinned thread count. The
# revision-2 sources are made once before, since both sides read them.
signoff:
	$(MAKE) --no-print-directory rev2-source
	$(MAKE) --no-print-directory -j2 -k signoff-eight signoff-four

signoff-eight:
	@status=0; \
	$(MAKE) -j1 --no-print-directory BLOCK=binner LATENCY_BLOCKS=binner signoff-base || status=1; \
	$(MAKE) -j1 --no-print-directory BLOCK=binner signoff-rev2 || status=1; \
	exit $$status

# Folders that both sides would share get the four-lane block's own.
signoff-four:
	$(MAKE) -j1 --no-print-directory BLOCK=binner4 CHECKS_DIR=build/binner4/checks LATENCY_DIR=build/binner4/latency LATENCY_BLOCKS=binner4 \
	  signoff-base

signoff-base: signoff-own
	@test ! -e build/signoff/$(BLOCK)/FAILED || { echo "signoff run failed: build/signoff/$(BLOCK)/report.json"; exit 1; }

# The tool's verdict is kept, and the own checks run whatever it was, so that one run shows every miss.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff-run: finish handoff
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(BLOCK) || touch build/signoff/$(BLOCK)/FAILED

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
