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

latency:
	verilator $(SIM_FLAGS) --top-module latency_tb -Mdir build/latency $(SIM_MODELS) $(RTL_FILES) tests/latency/latency_tb.sv
	build/latency/Vlatency_tb +limit=$(LATENCY_LIMIT) | tee build/latency/latency.log
	grep -q "LATENCY PASS" build/latency/latency.log

lint-top:
	verilator --lint-only -Wall --top-module binner $(SIM_MODELS) $(RTL_FILES)
