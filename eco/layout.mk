# REVISION 2 LAYOUT
# Revision 2 is made on the routed database of revision 1 by connections alone. The edits and the held
# route run in one session, and the views, the sign-off run and the own checks follow as for revision 1,
# with make told never to rebuild the edited database from the flow's own stages.
REV2_OUT := build/binner_rev2
REV2_SYNTH := build/binner_rev2_synth
REV2_START := $(OUT_DIR)/6_final.odb
REV2_KEEP := -o $(REV2_OUT)/6_final.odb
REV2_REVISION = $(shell sed -n "s/.*localparam logic \[7:0\] *REVISION *= *8'd\([0-9]*\);.*/\1/p" $(REV2_DIR)/rtl/lite_regs.sv)
REV2_OWN := scan-flush skew rules spare-check handoff-check

.PHONY: eco-rev2 synth-rev2 handoff-rev2 signoff-rev2 signoff-rev2-run signoff-rev2-own eco-compare eco-compare-fault held-check-fault
.PHONY: eco-edit-list eco-image

synth-rev2: rev2-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(REV2_DESIGN) OUT_DIR=$(REV2_SYNTH)

$(REV2_OUT)/eco.stamp: $(REV2_START) FORCE
	$(call refresh_stamp,$(REV2_START) $(BACKEND_COMMON) eco/stage.tcl eco/revision2.tcl eco/metal_route.tcl \
	  eco/metal_route_held.tcl eco/held_check.py eco/metal_compare.py)

$(REV2_OUT)/6_final.odb: $(REV2_OUT)/eco.stamp
	@mkdir -p $(REV2_OUT)/logs
	cp $(OUT_DIR)/scan_chains.txt $(REV2_OUT)/scan_chains.txt
	set -o pipefail; OUT_DIR=$(REV2_OUT) ECO_START=$(REV2_START) ECO_DIR=eco \
	  $(OPENROAD) -no_init -exit eco/stage.tcl 2>&1 | tee $(REV2_OUT)/logs/eco.log

eco-rev2: $(REV2_OUT)/6_final.odb

handoff-rev2: eco-rev2
	$(MAKE) --no-print-directory $(REV2_KEEP) OUT_DIR=$(REV2_OUT) gds handoff

# SIGN-OFF
signoff-rev2-run: synth-rev2 handoff-rev2
	signoff run signoff/binner_rev2.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/binner-rev2 \
	  || touch build/signoff/binner-rev2/FAILED

signoff-rev2-own: signoff-rev2-run
	@failed=""; \
	$(MAKE) --no-print-directory $(REV2_KEEP) eco-compare || failed=" eco-compare"; \
	for check in $(REV2_OWN); do \
	    $(MAKE) --no-print-directory $(REV2_KEEP) OUT_DIR=$(REV2_OUT) SCAN_DB=$(REV2_OUT)/6_final.odb \
	      SCAN_WORK=$(REV2_OUT)/scan_flush SPARE_DB=$(REV2_OUT)/6_final.odb SPARE_REVISION=$(REV2_REVISION) \
	      SIGNOFF_REPORT=build/signoff/binner-rev2/report.json $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "REVISION 2 OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "REVISION 2 OWN CHECKS PASSED: eco-compare $(REV2_OWN)"

signoff-rev2: signoff-rev2-own
	@test ! -e build/signoff/binner-rev2/FAILED || { echo "revision 2 sign-off failed: build/signoff/binner-rev2/report.json"; exit 1; }

# EDIT LIST
# Every net whose wire differs between revision 1 and revision 2 must be a changed net or a named neighbour
# of the stage (reports/eco_edits.txt), and no cell may differ. The fault target drops the last neighbour, or
# else the last changed net, from the list, and the comparison must then fail.
REV2_EDITS = $(REV2_OUT)/reports/eco_edits.txt

eco-compare: eco-rev2
	sed -n 's/^\(nets\|neighbours\) //p' $(REV2_EDITS) | tr ' ' '\n' | sed '/^$$/d' > $(REV2_OUT)/reports/eco_allowed.txt
	set -o pipefail; $(OPENROAD) -no_init -python -exit eco/metal_compare.py $(REV2_START) $(REV2_OUT)/6_final.odb \
	  --allow-file $(REV2_OUT)/reports/eco_allowed.txt | tee $(REV2_OUT)/reports/metal_compare.txt

eco-compare-fault: eco-compare
	sed '$$d' $(REV2_OUT)/reports/eco_allowed.txt > $(REV2_OUT)/reports/eco_allowed_short.txt
	! $(OPENROAD) -no_init -python -exit eco/metal_compare.py $(REV2_START) $(REV2_OUT)/6_final.odb \
	  --allow-file $(REV2_OUT)/reports/eco_allowed_short.txt > $(REV2_OUT)/reports/metal_compare_short.txt
	grep "^METAL COMPARE FAIL" $(REV2_OUT)/reports/metal_compare_short.txt
	@echo "eco-compare-fault: the shortened edit list was refused"

# HELD CHECK FAULT
# The stage's held check (eco/held_check.py, run inside the metal route) on the held route's own copy with
# one held net's wire removed must fail.
REV2_HELD = $(REV2_OUT)/metal_route

held-check-fault: eco-rev2
	$(OPENROAD) -no_init -python -exit eco/held_check_fault.py $(REV2_HELD)/routed.odb $(REV2_HELD)/nets.txt \
	  $(REV2_HELD)/damaged.odb
	! $(OPENROAD) -no_init -python -exit eco/held_check.py $(REV2_HELD)/start.odb $(REV2_HELD)/damaged.odb \
	  $(REV2_HELD)/nets.txt > $(REV2_HELD)/held_check_fault.txt
	grep "^HELD CHECK FAIL" $(REV2_HELD)/held_check_fault.txt
	rm -f $(REV2_HELD)/damaged.odb
	@echo "held-check-fault: the damaged copy was refused"

eco-edit-list: eco-rev2
	EDIT_DB=$(REV2_OUT)/6_final.odb EDIT_LIST=$(REV2_EDITS) EDIT_OUT=$(REV2_OUT)/reports/eco_edit_list.txt \
	  $(OPENROAD) -no_init -exit eco/edit_list.tcl

# The picture of the edit: the changed nets' wires (red) and the spare cells used (blue) over die and macros.
ECO_IMAGE ?= $(REV2_OUT)/reports/eco.png

eco-image: eco-rev2
	IMAGE_DB=$(REV2_OUT)/6_final.odb IMAGE_EDITS=$(REV2_EDITS) IMAGE_BOXES=$(REV2_OUT)/reports/eco_boxes.tsv \
	  $(OPENROAD) -no_init -exit eco/eco_boxes.tcl
	klayout -zz -r eco/eco_image.py -rd boxes=$(REV2_OUT)/reports/eco_boxes.tsv -rd image=$(ECO_IMAGE) -rd width=360
