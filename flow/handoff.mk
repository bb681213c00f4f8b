.PHONY: handoff handoff-check handoff-check-fault rules rules-selftest

# HAND-OFF VIEWS
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
VIEW := $(DESIGN_TOP)
HANDOFF_VIEWS := $(VIEW).gds $(VIEW).lef $(VIEW).v $(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW)_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(mode)_$(corner).lib)) \
  rules.txt

$(HANDOFF_DIR)/$(VIEW).lef $(HANDOFF_DIR)/$(VIEW)_slow.spef $(HANDOFF_DIR)/$(VIEW)_fast.spef &: $(OUT_DIR)/6_final.odb \
  $(FLOW_DIR)/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR) $(OUT_DIR)/logs
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -exit $(FLOW_DIR)/handoff.tcl 2>&1 \
	  | tee $(OUT_DIR)/logs/handoff.log

# Each corner and mode is written in a session of its own, since with both corners loaded the fast model
# takes the slow clock-to-output.
$(HANDOFF_DIR)/$(VIEW)_func_%.lib: $(HANDOFF_DIR)/$(VIEW)_%.spef $(FLOW_DIR)/timing_model.tcl constraints/func.sdc
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CORNER=$* MODEL_MODE=func \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/timing_model.tcl 2>&1 | tee $(OUT_DIR)/logs/timing_model_func_$*.log

$(HANDOFF_DIR)/$(VIEW)_shift_%.lib: $(HANDOFF_DIR)/$(VIEW)_%.spef $(FLOW_DIR)/timing_model.tcl constraints/shift.sdc
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CORNER=$* MODEL_MODE=shift \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/timing_model.tcl 2>&1 | tee $(OUT_DIR)/logs/timing_model_shift_$*.log

$(HANDOFF_DIR)/$(VIEW).%: $(OUT_DIR)/6_final.% $(OUT_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(VIEW)_%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The report is written whatever the count, and only a report without its total line stops the hand-off.
$(HANDOFF_DIR)/rules.txt: $(OUT_DIR)/6_final.odb $(HANDOFF_DIR)/$(VIEW).lef checks/rules.py $(FLOW_COMMON)
	$(OPENROAD) -no_init -python -exit checks/rules.py $(OUT_DIR)/6_final.odb $(HANDOFF_DIR)/$(VIEW).lef > $@.tmp || true
	grep -q '^total: [0-9]* violations' $@.tmp
	mv $@.tmp $@

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# READ-BACK
# The views are no prerequisite, so that a missing one fails the check instead of starting the flow. The
# sign-off report must be of the same database, and its slacks are compared with the views' own.
CHECK_VIEWS ?= $(HANDOFF_DIR)
CHECK_WORK ?= $(OUT_DIR)/handoff_check
CHECK_DATABASE ?= $(OUT_DIR)/6_final.odb
SIGNOFF_REPORT ?= build/signoff/$(BLOCK)/report.json
CHECK_TOLERANCE ?= 5
STA ?= sta

handoff-check:
	rm -rf $(CHECK_WORK)
	mkdir -p $(CHECK_WORK)
	for view in $(HANDOFF_VIEWS); do test -s $(CHECK_VIEWS)/$$view || { echo "handoff-check: $$view is missing"; exit 1; }; done
	-CHECK_VIEWS=$(CHECK_VIEWS) $(OPENROAD) -no_init -exit $(FLOW_DIR)/handoff_layout.tcl > $(CHECK_WORK)/layout.log 2>&1
	-$(KLAYOUT) -zz -r checks/handoff_gds.py -rd gds=$(CHECK_VIEWS)/$(VIEW).gds -rd lef=$(CHECK_VIEWS)/$(VIEW).lef \
	  -rd top=$(VIEW) > $(CHECK_WORK)/gds.log 2>&1
	-for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  export CHECK_VIEWS=$(CHECK_VIEWS) CHECK_WORK=$(CHECK_WORK) CHECK_MODE=$$mode CHECK_CORNER=$$corner; \
	  $(STA) -no_init -no_splash -exit $(FLOW_DIR)/handoff_model.tcl > $(CHECK_WORK)/model_$${mode}_$$corner.log 2>&1; \
	  $(STA) -no_init -no_splash -exit $(FLOW_DIR)/handoff_timing.tcl > $(CHECK_WORK)/timing_$${mode}_$$corner.log 2>&1; \
	  done; done
	python3 checks/handoff_check.py $(CHECK_WORK) $(SIGNOFF_REPORT) $(CHECK_TOLERANCE) $(CHECK_DATABASE)

# A truncated abstract must fail the read-back.
handoff-check-fault:
	rm -rf $(OUT_DIR)/handoff_damaged
	mkdir -p $(OUT_DIR)/handoff_damaged
	for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(OUT_DIR)/handoff_damaged/$$view; done
	rm $(OUT_DIR)/handoff_damaged/$(VIEW).lef
	head -c 1000000 $(HANDOFF_DIR)/$(VIEW).lef > $(OUT_DIR)/handoff_damaged/$(VIEW).lef
	! $(MAKE) --no-print-directory handoff-check CHECK_VIEWS=$(OUT_DIR)/handoff_damaged \
	  CHECK_WORK=$(OUT_DIR)/handoff_check_damaged
	grep "$(VIEW).lef does not end with END LIBRARY" $(OUT_DIR)/handoff_check_damaged/layout.log
	@echo "handoff-check-fault: the truncated abstract was refused"

# MANUFACTURABILITY RULES
RULES_ODB ?= $(OUT_DIR)/6_final.odb
RULES_ABSTRACT ?= $(HANDOFF_DIR)/$(VIEW).lef

rules: $(RULES_ODB) $(RULES_ABSTRACT)
	set -o pipefail; $(OPENROAD) -no_init -python -exit checks/rules.py $(RULES_ODB) $(RULES_ABSTRACT) | tee $(OUT_DIR)/rules.txt

# Each damage must raise the count of its own rule.
rules-selftest: $(RULES_ODB) $(RULES_ABSTRACT)
	@rm -rf $(OUT_DIR)/rules_selftest && mkdir -p $(OUT_DIR)/rules_selftest
	$(OPENROAD) -no_init -python -exit tests/cases/rules/damage.py $(RULES_ODB) $(RULES_ABSTRACT) $(OUT_DIR)/rules_selftest
