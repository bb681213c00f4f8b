# PROJECT CHECKS
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
CHECKS_DIR ?= build/checks

.PHONY: scan-flush scan-flush-selftest xcheck xcheck-selftest

# SCAN FLUSH
SCAN_DB ?= $(OUT_DIR)/6_final.odb
SCAN_CHAIN_LIST ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_WORK ?= $(CHECKS_DIR)/scan_flush
SCAN_MODELS := $(CHECKS_DIR)/scan_models.v
SCAN_SOURCES := checks/scan/flush_tb.sv checks/scan/fakeram_256x128.v

$(SCAN_MODELS): checks/scan/models.tcl tests/unit/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(@D)
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) SCAN_MODELS=$@.tmp $(YOSYS) -q -c checks/scan/models.tcl 2>&1 | tee $(CHECKS_DIR)/scan_models.log
	mv $@.tmp $@

# The database is not a prerequisite, so that a missing one fails here instead of starting the flow.
scan-flush: $(SCAN_MODELS)
	@test -f $(SCAN_DB) || { echo "scan-flush: database $(SCAN_DB) is missing"; exit 1; }
	@test -f $(SCAN_CHAIN_LIST) || { echo "scan-flush: chain list $(SCAN_CHAIN_LIST) is missing"; exit 1; }
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	set -o pipefail; SCAN_DB=$(SCAN_DB) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) SCAN_WORK=$(SCAN_WORK) \
	  $(OPENROAD) -no_init -exit checks/scan/netlist.tcl 2>&1 | tee $(SCAN_WORK)/netlist.log
	chains=$$(awk 'NR == 1 {print $$2}' $(SCAN_WORK)/chains.txt) && \
	  iverilog -g2012 -s flush_tb -Pflush_tb.CHAINS=$$chains -Pflush_tb.TABLE='"$(SCAN_WORK)/chains.txt"' \
	  -DDESIGN_TOP=$(DESIGN_TOP) -o $(SCAN_WORK)/flush.vvp $(SCAN_SOURCES) $(SCAN_WORK)/netlist.v $(SCAN_MODELS)
	set -o pipefail; vvp -n $(SCAN_WORK)/flush.vvp | tee $(SCAN_WORK)/flush.log
	grep -q "^SCAN FLUSH PASS" $(SCAN_WORK)/flush.log

# A copy of the placed database with four changes: scan_out[1] tied low, scan_out[2] joined to
# scan_in[2], the scan enable of one flop in chain 3 tied low, and an inverter added to chain 5.
# The first three must fail and chain 5 must pass. A missing database must fail too.
SCAN_SELFTEST_DB ?= $(OUT_DIR)/3_place.odb
SCAN_SELFTEST_WORK := $(CHECKS_DIR)/scan_selftest

scan-flush-selftest: $(SCAN_MODELS)
	@test -f $(SCAN_SELFTEST_DB) || { echo "scan-flush-selftest: database $(SCAN_SELFTEST_DB) is missing"; exit 1; }
	rm -rf $(SCAN_SELFTEST_WORK)
	mkdir -p $(SCAN_SELFTEST_WORK)
	set -o pipefail; SCAN_DB=$(SCAN_SELFTEST_DB) SCAN_DAMAGED=$(SCAN_SELFTEST_WORK)/damaged.odb \
	  $(OPENROAD) -no_init -exit checks/scan/damage.tcl 2>&1 | tee $(SCAN_SELFTEST_WORK)/damage.log
	cp $(dir $(SCAN_SELFTEST_DB))scan_chains.txt $(SCAN_SELFTEST_WORK)/scan_chains.txt
	! $(MAKE) --no-print-directory scan-flush SCAN_DB=$(SCAN_SELFTEST_WORK)/damaged.odb SCAN_WORK=$(SCAN_SELFTEST_WORK)/flush
	grep "chain 1: scan_out is tied" $(SCAN_SELFTEST_WORK)/flush/netlist.log
	grep "chain 2: no flop between" $(SCAN_SELFTEST_WORK)/flush/netlist.log
	grep -E "^chain  3 .* FAIL .* bits wrong" $(SCAN_SELFTEST_WORK)/flush/flush.log
	grep -E "^chain  5 .* pass " $(SCAN_SELFTEST_WORK)/flush/flush.log
	! $(MAKE) --no-print-directory scan-flush SCAN_DB=$(SCAN_SELFTEST_WORK)/absent.odb SCAN_WORK=$(SCAN_SELFTEST_WORK)/absent
	@echo "scan-flush-selftest: every fault was caught"

# X CHECK
XCHECK_RTL = $(FLOW_RTL)
XCHECK_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
XCHECK_WORK ?= $(CHECKS_DIR)/xcheck
XCHECK_DEFINES ?=
XCHECK_PHASES ?= 0 1

# Icarus rejects the edge-sensitive path in the kit model's specify block, so the block is dropped on the
# way in. The model is otherwise read as installed.
xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: $(DESIGN_JSON) lists no RTL"; exit 1; }
	@test -f $(XCHECK_KIT_RAM) || { echo "xcheck: $(XCHECK_KIT_RAM) is missing"; exit 1; }
	rm -rf $(XCHECK_WORK)
	mkdir -p $(XCHECK_WORK)
	sed '/^\s*specify/,/^\s*endspecify/d' $(XCHECK_KIT_RAM) > $(XCHECK_WORK)/fakeram_256x128.v
	iverilog -g2012 -DDESIGN_TOP=$(DESIGN_TOP) $(XCHECK_DEFINES) -s xcheck_tb -o $(XCHECK_WORK)/xcheck.vvp $(XCHECK_RTL) \
	  tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/TIEHIx1_ASAP7_75t_R.sv tests/unit/TIELOx1_ASAP7_75t_R.sv tests/unit/BUFx2_ASAP7_75t_R.sv \
	  $(XCHECK_WORK)/fakeram_256x128.v checks/xcheck/xcheck_tb.sv \
	  2> $(XCHECK_WORK)/compile.log || { cat $(XCHECK_WORK)/compile.log; exit 1; }
	for phase in $(XCHECK_PHASES); do \
	  vvp -n $(XCHECK_WORK)/xcheck.vvp +phase=$$phase > $(XCHECK_WORK)/phase$$phase.log || exit 1; \
	  grep -v "^ERROR: [^ ]*rtl/\|^       Time:" $(XCHECK_WORK)/phase$$phase.log; \
	  echo "phase $$phase: $$(grep -c '^ERROR: [^ ]*rtl/' $(XCHECK_WORK)/phase$$phase.log) RTL assertion messages"; \
	  grep -q "^XCHECK PASS" $(XCHECK_WORK)/phase$$phase.log || exit 1; \
	done

# Each fault of the testbench must fail the check: lite_rst_n released before the lite_clk edge that
# should see it, and an unknown s_axil_arvalid for one cycle.
xcheck-selftest:
	! $(MAKE) --no-print-directory xcheck XCHECK_DEFINES=-DXCHECK_EARLY_LITE_RESET XCHECK_PHASES=0 \
	  XCHECK_WORK=$(CHECKS_DIR)/xcheck_early_reset
	grep "^XCHECK FAIL" $(CHECKS_DIR)/xcheck_early_reset/phase0.log
	! $(MAKE) --no-print-directory xcheck XCHECK_DEFINES=-DXCHECK_UNKNOWN_INPUT \
	  XCHECK_WORK=$(CHECKS_DIR)/xcheck_unknown_input
	grep "^XCHECK FAIL" $(CHECKS_DIR)/xcheck_unknown_input/phase0.log
	@echo "xcheck-selftest: every fault was caught"

# SPARE CELLS AND REVISION FIELD
# The revision that the routed database must carry is read from the RTL, so the same check serves a
# metal-only revision with SPARE_REVISION set.
SPARE_DB ?= $(OUT_DIR)/6_final.odb
SPARE_REGISTERS = $(filter %/lite_regs.sv,$(FLOW_RTL))
SPARE_REVISION ?= $(shell sed -n "s/.*localparam logic \[7:0\] *REVISION *= *8'd\([0-9]*\);.*/\1/p" $(SPARE_REGISTERS))

.PHONY: spare-check spare-check-fault

spare-check:
	@test -f $(SPARE_DB) || { echo "spare-check: database $(SPARE_DB) is missing"; exit 1; }
	@test -n "$(SPARE_REVISION)" || { echo "spare-check: no REVISION found in $(SPARE_REGISTERS)"; exit 1; }
	$(OPENROAD) -no_init -python -exit checks/spare_check.py $(SPARE_DB) $(SPARE_REVISION)

# A copy with one revision tie removed, one spare gate wired to logic and one spare flop unclocked must fail,
# and so must the right database read against the wrong revision. At revision 1 no spare may carry logic; a
# later revision may use spares, but only ones still held against the tools.
spare-check-fault:
	@mkdir -p $(CHECKS_DIR)/spare_fault
	CHECKS_DIR=$(CHECKS_DIR) $(OPENROAD) -no_init -exit tests/cases/spares/damage.tcl
	if $(MAKE) --no-print-directory spare-check SPARE_DB=$(CHECKS_DIR)/spare_fault/damaged.odb \
	  > $(CHECKS_DIR)/spare_fault/check.log 2>&1; then echo "the damaged copy passed"; exit 1; fi
	cat $(CHECKS_DIR)/spare_fault/check.log
	grep -q "u_high is missing" $(CHECKS_DIR)/spare_fault/check.log
	grep -q "clock from None" $(CHECKS_DIR)/spare_fault/check.log
	grep -q "$(if $(filter 1,$(SPARE_REVISION)),connected to logic at revision 1,spare_c.*_nand2x1_0: not dont_touch)" \
	  $(CHECKS_DIR)/spare_fault/check.log
	! $(MAKE) --no-print-directory spare-check SPARE_REVISION=$(if $(filter 1,$(SPARE_REVISION)),2,1)
	@echo "spare-check-fault: every fault was caught"

# The picture of the spare clusters (red, AXI4-Lite clusters blue) over the macros of a routed database.
SPARE_IMAGE ?= runs/$(if $(filter binner,$(BLOCK)),,$(BLOCK)_)spares.png

.PHONY: spare-image

spare-image:
	@test -f $(SPARE_DB) || { echo "spare-image: database $(SPARE_DB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(OPENROAD) -no_init -python -exit flow/spare_boxes.py $(SPARE_DB) | grep -P '^\w+\t' \
	  > $(CHECKS_DIR)/spare_boxes.tsv
	klayout -zz -r flow/spare_image.py -rd boxes=$(CHECKS_DIR)/spare_boxes.tsv -rd image=$(SPARE_IMAGE) -rd width=360
