DUAL_LANE_RTL := rtl/dual_bank_lane.sv rtl/chunk_allocator.sv rtl/sram_256x128.sv rtl/clock_gate.sv
DUAL_LANE_BUILD := build/unit/dual_lane

.PHONY: unit-dual-lane
unit-dual-lane:
	verilator --lint-only -Wall --top-module dual_bank_lane $(DUAL_LANE_RTL) $(LANE_MODELS)
	verilator --binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal --top-module dual_lane_tb \
	  -Mdir $(DUAL_LANE_BUILD) $(DUAL_LANE_RTL) $(LANE_MODELS) tests/unit/dual_lane_tb.sv
	for seed in 1 2 3; do \
	  $(DUAL_LANE_BUILD)/Vdual_lane_tb +seed=$$seed | tee $(DUAL_LANE_BUILD)/seed$$seed.log; \
	  grep -q "^UNIT PASS" $(DUAL_LANE_BUILD)/seed$$seed.log || exit 1; \
	done
