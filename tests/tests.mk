RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := tests/unit/fakeram_256x128.sv tests/unit/ICGx1_ASAP7_75t_R.sv \
  tests/unit/TIEHIx1_ASAP7_75t_R.sv tests/unit/TIELOx1_ASAP7_75t_R.sv tests/unit/BUFx2_ASAP7_75t_R.sv
SIM_FLAGS := --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
LATENCY_LIMIT ?= 18

.PHONY: smoke latency lint-top

smoke:
	verilator $(SIM_FLAGS) --top-module smoke_tb -Mdir build/smoke $(SIM_MODELS) $(RTL_FILES) tests/smoke/smoke_tb.sv
	build/smoke/Vsmoke_tb | tee build/smoke/smoke.log
	grep -q "SMOKE PASS" build/smoke/smoke.log

# Each block: the eight-lane sources, and the revision-2 copy that binner4.json names at four lanes.
# The eight-lane build also reads the dual-bank lane, which it never elaborates, because the
# bench names the four-lane bank ports in a branch that it does not take. make signoff runs each
# block's own half (LATENCY_BLOCKS).
LATENCY_DIR ?= build/latency
LATENCY4_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('binner4.json'))['files']))")
LATENCY_BLOCKS ?= binner binner4

.PHONY: latency-binner latency-binner4
latency:
	@status=0; for block in $(LATENCY_BLOCKS); do $(MAKE) --no-print-directory latency-$$block || status=1; done; \
	exit $$status

latency-binner:
	mkdir -p $(LATENCY_DIR)
	verilator $(SIM_FLAGS) --top-module latency_tb -Mdir $(LATENCY_DIR)/binner $(SIM_MODELS) $(RTL_FILES) rtl/dual_bank_lane.sv tests/latency/latency_tb.sv
	$(LATENCY_DIR)/binner/Vlatency_tb +limit=$(LATENCY_LIMIT) | tee $(LATENCY_DIR)/binner.log
	grep -q "LATENCY PASS" $(LATENCY_DIR)/binner.log

latency-binner4: rev2-source
	mkdir -p $(LATENCY_DIR)
	verilator $(SIM_FLAGS) --top-module latency_tb -GLANES=4 -Mdir $(LATENCY_DIR)/binner4 $(SIM_MODELS) $(LATENCY4_RTL) tests/latency/latency_tb.sv
	$(LATENCY_DIR)/binner4/Vlatency_tb +limit=$(LATENCY_LIMIT) | tee $(LATENCY_DIR)/binner4.log
	grep -q "LATENCY PASS" $(LATENCY_DIR)/binner4.log

lint-top:
	verilator --lint-only -Wall --top-module binner $(SIM_MODELS) $(RTL_FILES)
