UNIT_BUILD := build/unit
UNIT_CELLS := rtl/clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
UNIT_VERILATOR := verilator --binary --timing --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-walker
unit-walker:
	verilator --lint-only -Wall --top-module tile_walker rtl/tile_walker.sv $(UNIT_CELLS)
	verilator --lint-only -Wall --top-module write_master rtl/write_master.sv $(UNIT_CELLS)
	$(UNIT_VERILATOR) --top-module tile_walker_tb -Mdir $(UNIT_BUILD)/tile_walker \
		tests/unit/tile_walker_tb.sv rtl/tile_walker.sv $(UNIT_CELLS)
	$(UNIT_BUILD)/tile_walker/Vtile_walker_tb | tee $(UNIT_BUILD)/tile_walker.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/tile_walker.log
	$(UNIT_VERILATOR) --top-module write_master_tb -Mdir $(UNIT_BUILD)/write_master \
		tests/unit/write_master_tb.sv rtl/write_master.sv $(UNIT_CELLS)
	$(UNIT_BUILD)/write_master/Vwrite_master_tb | tee $(UNIT_BUILD)/write_master.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/write_master.log

# The same walker test at four lanes.
.PHONY: unit-walker4
unit-walker4:
	verilator --lint-only -Wall -GLANES=4 --top-module tile_walker rtl/tile_walker.sv $(UNIT_CELLS)
	$(UNIT_VERILATOR) -GLANES=4 --top-module tile_walker_tb -Mdir $(UNIT_BUILD)/tile_walker4 \
		tests/unit/tile_walker_tb.sv rtl/tile_walker.sv $(UNIT_CELLS)
	$(UNIT_BUILD)/tile_walker4/Vtile_walker_tb | tee $(UNIT_BUILD)/tile_walker4.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/tile_walker4.log
