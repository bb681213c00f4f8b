# HAND-OFF VIEWS
$(HANDOFF_DIR)/binner.lef $(HANDOFF_DIR)/binner_slow.spef $(HANDOFF_DIR)/binner_fast.spef &: $(OUT_DIR)/6_final.odb $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(OUT_DIR)/logs
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -exit $(FLOW_DIR)/handoff.tcl 2>&1 | tee $(OUT_DIR)/logs/handoff.log

$(HANDOFF_DIR)/binner_%.lib: $(HANDOFF_DIR)/binner_%.spef $(FLOW_DIR)/timing_model.tcl
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CORNER=$* $(OPENROAD) -no_init -exit $(FLOW_DIR)/timing_model.tcl 2>&1 \
	  | tee $(OUT_DIR)/logs/timing_model_$*.log

$(HANDOFF_DIR)/binner.%: $(OUT_DIR)/6_final.%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/binner.lef $(HANDOFF_DIR)/binner_slow.lib $(HANDOFF_DIR)/binner_fast.lib \
  $(HANDOFF_DIR)/binner_slow.spef $(HANDOFF_DIR)/binner_fast.spef $(HANDOFF_DIR)/binner.v \
  $(HANDOFF_DIR)/binner.sdc $(HANDOFF_DIR)/binner.gds

# MANUFACTURABILITY RULES
RULES_ODB ?= $(OUT_DIR)/6_final.odb

rules: $(RULES_ODB)
	set -o pipefail; $(OPENROAD) -no_init -python -exit checks/rules.py $(RULES_ODB) | tee $(OUT_DIR)/rules.txt

# Each damage must raise the count of its own rule.
rules-selftest: $(RULES_ODB)
	@rm -rf $(OUT_DIR)/rules_selftest && mkdir -p $(OUT_DIR)/rules_selftest
	$(OPENROAD) -no_init -python -exit tests/cases/rules/damage.py $(RULES_ODB) $(OUT_DIR)/rules_selftest
