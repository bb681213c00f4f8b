# BENCH
# Builds the top-level testbench with Verilator and runs the plusargs entries of design.json.
# The kit cells and the SRAM take their simulation models from tests/unit.

BENCH_DIR := build/bench
BENCH_MODELS := tests/unit/fakeram_256x128.sv tests/unit/ICGx1_ASAP7_75t_R.sv \
  tests/unit/TIEHIx1_ASAP7_75t_R.sv tests/unit/TIELOx1_ASAP7_75t_R.sv tests/unit/BUFx2_ASAP7_75t_R.sv
BENCH_JSON = python3 -c 'import json,sys; d=json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_FILES = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module binner_tb -j 3 --Mdir $(BENCH_DIR)/obj

.PHONY: bench bench-build bench-one

bench-build:
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
	@status=0; while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/Vbinner_tb $$run +period_ns=1.176 > $(BENCH_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
		printf '%-28s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$verdict"; \
		grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/    /'; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

bench-one: bench-build
	$(BENCH_DIR)/obj/Vbinner_tb $(RUN) +period_ns=1.176
