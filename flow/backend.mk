# CLOCK TREE, ROUTING AND FINISH
BACKEND_COMMON := $(OPENROAD_COMMON) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/backend_settings.tcl $(FLOW_DIR)/clock_nets.tcl \
  $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/held_wires.tcl
KLAYOUT ?= klayout
PYTHON ?= python3
HANDOFF_DIR := $(OUT_DIR)/handoff
FINISH_FROM ?= 5_2_eco

export FINISH_FROM

.PHONY: cts grt route eco finish gds handoff rules rules-selftest skew slvt utilization backend-checks \
  backend-checks-fault clock-slew route-image

# CLOCK TREE
$(OUT_DIR)/cts.stamp: $(OUT_DIR)/3_place.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/3_place.odb $(BACKEND_COMMON) $(FLOW_DIR)/cts.tcl)

$(OUT_DIR)/4_cts.odb: $(OUT_DIR)/cts.stamp
	$(call run_openroad,cts)

cts: $(OUT_DIR)/4_cts.odb

# GLOBAL ROUTE
$(OUT_DIR)/grt.stamp: $(OUT_DIR)/4_cts.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/4_cts.odb $(BACKEND_COMMON) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/trunk_repair.tcl)

# With trunk_first_route, grt.tcl leaves 5_1_grt_trunks.odb, and trunk_repair.tcl, in a session of its own,
# routes again any trunk that left its own windows and writes 5_1_grt.odb.
# Each repair session routes one stray trunk again (trunk_repair.tcl), up to TRUNK_REPAIR_ROUNDS sessions.
TRUNK_REPAIR_ROUNDS ?= 8
TRUNK_FIRST_ROUTE = $(shell sed -n 's/^set trunk_first_route *\([0-9]*\).*/\1/p' $(FLOW_DIR)/backend_settings.tcl)

$(OUT_DIR)/5_1_grt.odb: $(OUT_DIR)/grt.stamp
	@mkdir -p $(OUT_DIR)/logs
	@test -n "$(TRUNK_FIRST_ROUTE)" || { echo "trunk_first_route is not set in backend_settings.tcl"; exit 1; }
	rm -f $(OUT_DIR)/5_1_grt.odb $(OUT_DIR)/5_1_grt_trunks.odb
	set -o pipefail; $(OPENROAD) -no_init -exit $(FLOW_DIR)/grt.tcl 2>&1 | tee $(OUT_DIR)/logs/grt.log
	rm -f $(OUT_DIR)/trunk_repair.next
	if [ "$(TRUNK_FIRST_ROUTE)" = 1 ]; then set -o pipefail; for round in $$(seq 1 $(TRUNK_REPAIR_ROUNDS)); do \
	  TRUNK_REPAIR_ROUND=$$round $(OPENROAD) -no_init -exit $(FLOW_DIR)/trunk_repair.tcl 2>&1 \
	    | tee $(OUT_DIR)/logs/trunk_repair_$$round.log || exit 1; \
	  test -e $(OUT_DIR)/trunk_repair.next || break; \
	done; fi
	@test ! -e $(OUT_DIR)/trunk_repair.next || { echo "trunks still leave their windows after $(TRUNK_REPAIR_ROUNDS) rounds:"; \
	  cat $(OUT_DIR)/trunk_repair.next; rm -f $(OUT_DIR)/5_1_grt.odb; exit 1; }
	@test -e $(OUT_DIR)/5_1_grt.odb

grt: $(OUT_DIR)/5_1_grt.odb

# DETAILED ROUTE
$(OUT_DIR)/route.stamp: $(OUT_DIR)/5_1_grt.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/5_1_grt.odb $(BACKEND_COMMON) $(FLOW_DIR)/route.tcl)

$(OUT_DIR)/5_route.odb: $(OUT_DIR)/route.stamp
	$(call run_openroad,route)

route: $(OUT_DIR)/5_route.odb

# ECO
$(OUT_DIR)/eco.stamp: $(OUT_DIR)/5_route.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/5_route.odb $(BACKEND_COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_route.tcl)

# Each pass runs in a session of its own. A pass whose routed result still misses a limit leaves
# eco_pass_N.next, and the next pass repairs that result; eco_passes in backend_settings.tcl bounds them.
ECO_PASSES = $(shell sed -n 's/^set eco_passes *\([0-9]*\).*/\1/p' $(FLOW_DIR)/backend_settings.tcl)

$(OUT_DIR)/5_2_eco.odb: $(OUT_DIR)/eco.stamp
	@mkdir -p $(OUT_DIR)/logs
	@test -n "$(ECO_PASSES)" || { echo "eco_passes is not set in backend_settings.tcl"; exit 1; }
	rm -f $(OUT_DIR)/eco_pass_*.next $(OUT_DIR)/5_2_eco.odb
	set -o pipefail; for pass in $$(seq 1 $(ECO_PASSES)); do \
	  ECO_PASS=$$pass $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco.tcl 2>&1 | tee $(OUT_DIR)/logs/eco_$$pass.log || exit 1; \
	  test -e $(OUT_DIR)/eco_pass_$$pass.next || break; \
	done
	@test -e $(OUT_DIR)/5_2_eco.odb

eco: $(OUT_DIR)/5_2_eco.odb

# FINISH
$(OUT_DIR)/finish.stamp: $(OUT_DIR)/$(FINISH_FROM).odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/$(FINISH_FROM).odb $(BACKEND_COMMON) $(FLOW_DIR)/finish.tcl,FINISH_FROM=$(FINISH_FROM))

$(OUT_DIR)/6_final.odb: $(OUT_DIR)/finish.stamp
	$(call run_openroad,finish)

$(OUT_DIR)/6_final.def $(OUT_DIR)/6_final.v $(OUT_DIR)/6_final.sdc: $(OUT_DIR)/6_final.odb

# The technology file names its LEFs relative to the DEF's folder, so a run-time copy is written beside it.
$(OUT_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(FLOW_DIR)/backend.mk
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(OUT_DIR) --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# The SRAM has no layout, so its cell stays empty in the stream. The database is a prerequisite of its own, since
# make keeps the DEF's time from before the finish stage wrote it, and a rebuilt block would otherwise keep an old stream.
$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.def $(OUT_DIR)/klayout.lyt
	@mkdir -p $(OUT_DIR)/logs
	set -o pipefail; cd $(OUT_DIR) && GDS_ALLOW_EMPTY='fakeram_256x128' $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=6_final.def -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=6_final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/gds.log
	mv $(OUT_DIR)/6_final.tmp.gds $@

finish: $(OUT_DIR)/6_final.odb $(OUT_DIR)/6_final.gds

gds: $(OUT_DIR)/6_final.gds

include $(FLOW_DIR)/handoff.mk

# PROJECT CHECKS
SKEW_LIMIT ?= 80
LITE_WINDOW ?= 40
SLVT_LIMIT ?= 25
UTILIZATION_TARGET ?= 56
UTILIZATION_TOLERANCE ?= 2
SKEW_ODB ?= $(OUT_DIR)/6_final.odb

# Parasitics come from the hand-off SPEF of the same database.
skew: $(SKEW_ODB) $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.spef
	@rm -f $(OUT_DIR)/skew.txt
	set -o pipefail; status=0; for mode in func shift; do \
	  SKEW_MODE=$$mode SKEW_ODB=$(SKEW_ODB) SKEW_LIMIT=$(SKEW_LIMIT) LITE_WINDOW=$(LITE_WINDOW) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -no_init -exit checks/skew.tcl 2>&1 | tee -a $(OUT_DIR)/skew.log | grep '^skew' | tee -a $(OUT_DIR)/skew.txt \
	  || status=1; done; exit $$status

clock-slew: $(SKEW_ODB)
	@echo "The constraints set no clock-path transition limit (set_max_transition -clock_path), so there is none to measure."
	! grep -n -- '-clock_path' constraints/*.sdc

slvt: $(OUT_DIR)/6_final.odb
	$(OPENROAD) -no_init -python -exit checks/slvt.py $(OUT_DIR)/6_final.odb $(SLVT_LIMIT)

utilization: $(OUT_DIR)/2_1_floorplan.odb
	$(OPENROAD) -no_init -python -exit checks/utilization.py $(OUT_DIR)/2_1_floorplan.odb $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE)

backend-checks: rules skew slvt utilization clock-slew

# release_trunks must drop a wire that the router gives a held trunk within its held shapes, and refuse one
# with a shape outside them (tests/cases/held_wires/selftest.tcl, on the trunks of the global-route stage).
.PHONY: held-wires-selftest
held-wires-selftest: $(OUT_DIR)/5_1_grt.odb
	set -o pipefail; HELD_DB=$(OUT_DIR)/5_1_grt.odb $(OPENROAD) -no_init -exit tests/cases/held_wires/selftest.tcl 2>&1 \
	  | grep '^held-wires selftest\|^Held trunks'

# Each check must fail once its limit is tightened past the measured figure.
backend-checks-fault:
	! $(MAKE) --no-print-directory skew SKEW_LIMIT=1
	! $(MAKE) --no-print-directory skew LITE_WINDOW=0
	! $(MAKE) --no-print-directory slvt SLVT_LIMIT=0
	! $(MAKE) --no-print-directory utilization UTILIZATION_TOLERANCE=0.001

# PICTURES
ROUTE_IMAGE ?= runs/$(DESIGN_TOP)_route.png
TRUNK_IMAGE ?= runs/$(DESIGN_TOP)_trunks.png

.PHONY: trunk-image

trunk-image: $(OUT_DIR)/6_final.odb
	$(call run_openroad,trunk_image)
	$(KLAYOUT) -zz -r $(FLOW_DIR)/trunk_image.py -rd def=$(OUT_DIR)/trunk_image.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd image=$(TRUNK_IMAGE) -rd width=420

route-image: $(OUT_DIR)/6_final.gds
	$(KLAYOUT) -zz -rd in_file=$< -rd layer_props=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd out_file=$(ROUTE_IMAGE) -rd width=700 -r $(FLOW_DIR)/route_image.py

# CONGESTION MAP
# Track use of M2 to M5 in square bins after the first global route, with the bins where one layer has
# CONGESTION_LIMIT percent or more of its tracks in use. Those bins are the block's spare-cell keep-outs.
# The database is not a prerequisite, so that a missing one fails here instead of starting the flow.
CONGESTION_BIN ?= 10
CONGESTION_LIMIT ?= 70
.PHONY: congestion-map

congestion-map:
	@test -f $(OUT_DIR)/5_1_grt.odb || { echo "congestion-map: $(OUT_DIR)/5_1_grt.odb is missing"; exit 1; }
	@mkdir -p $(OUT_DIR)/reports
	set -o pipefail; $(OPENROAD) -no_init -python -exit $(FLOW_DIR)/congestion_map.py $(OUT_DIR)/5_1_grt.odb \
	  $(CONGESTION_BIN) $(CONGESTION_LIMIT) | grep '^congestion\|^ ' | tee $(OUT_DIR)/reports/congestion_map.txt

# CLOCK TREE REPORT
# Gates, trunks and their pin windows, depth, insertion, skew, clock slew and gate-enable slack of one tree
# database, and its clock power at the typical corner with a workload's activity (ACTIVITY, a Tcl file of
# ::so::activity entries such as sign-off's power check writes).
TREE_DB ?= $(OUT_DIR)/4_cts.odb
.PHONY: tree-report tree-power
tree-report:
	@mkdir -p $(OUT_DIR)/logs
	set -o pipefail; TREE_DB=$(TREE_DB) $(OPENROAD) -no_init -exit $(FLOW_DIR)/tree_report.tcl 2>&1 \
	  | tee $(OUT_DIR)/logs/tree_report.log | grep '^tree '

tree-power:
	@test -n "$(ACTIVITY)" || { echo "tree-power: ACTIVITY is not set"; exit 1; }
	@mkdir -p $(OUT_DIR)/logs
	set -o pipefail; TREE_DB=$(TREE_DB) ACTIVITY=$(ACTIVITY) $(OPENROAD) -no_init -exit $(FLOW_DIR)/tree_power.tcl 2>&1 \
	  | tee $(OUT_DIR)/logs/tree_power.log | grep -A 10 '^tree power'
