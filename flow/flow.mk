# PHYSICAL FLOW
# BLOCK names the design: binner (eight lanes) or binner4 (four lanes). Every figure that differs between
# them stands in flow/blocks/BLOCK.tcl, and the design file, build folder and sign-off configuration follow.
FLOW_DIR := flow
FLOW_HOME ?= /opt/orfs/flow
BLOCK ?= binner
BLOCK_SETTINGS := $(FLOW_DIR)/blocks/$(BLOCK).tcl
DESIGN_JSON ?= $(if $(filter binner,$(BLOCK)),design.json,$(BLOCK).json)
# OUT_DIR is exported to the tools, so a make started from another block's recipe would inherit that block's
# folder from the environment. Only a value given on the command line overrides the block's own.
ifeq ($(filter command line override,$(origin OUT_DIR)),)
OUT_DIR := build/$(BLOCK)
endif
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
SDC_FILE ?= constraints/func.sdc
OPENROAD ?= openroad
YOSYS ?= yosys

ifeq ($(wildcard $(BLOCK_SETTINGS)),)
$(error BLOCK=$(BLOCK) has no settings file $(BLOCK_SETTINGS))
endif
DESIGN_TOP := $(shell sed -n 's/^set design_top *\([A-Za-z0-9_]*\).*/\1/p' $(BLOCK_SETTINGS))
JSON_TOP = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
FLOW_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export BLOCK FLOW_DIR FLOW_HOME OUT_DIR SDC_FILE

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(BLOCK_SETTINGS)
OPENROAD_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/checks.tcl $(SDC_FILE)

# A stage runs again when the content of its inputs changes. Each stamp holds a hash of the input files and
# settings, and is rewritten only when that hash differs.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define run_openroad
	@mkdir -p $(OUT_DIR)/logs
	set -o pipefail; $(OPENROAD) -no_init -exit $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(OUT_DIR)/logs/$(1).log
endef

.PHONY: FORCE synth floorplan pdn gplace place floorplan-check floorplan-check-fault layout-image early
FORCE:

# SYNTHESIS
$(OUT_DIR)/synth.stamp: FORCE
	@test -n "$(FLOW_RTL)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@test "$(JSON_TOP)" = "$(DESIGN_TOP)" || { echo "$(DESIGN_JSON) has top '$(JSON_TOP)', $(BLOCK_SETTINGS) '$(DESIGN_TOP)'"; exit 1; }
	$(call refresh_stamp,$(DESIGN_JSON) $(FLOW_RTL) $(FLOW_COMMON) $(FLOW_DIR)/synth.tcl)

$(OUT_DIR)/1_synth.v: $(OUT_DIR)/synth.stamp
	@mkdir -p $(OUT_DIR)/logs
	set -o pipefail; TMPDIR=/tmp RTL_FILES="$(FLOW_RTL)" $(YOSYS) -c $(FLOW_DIR)/synth.tcl 2>&1 \
	  | tee $(OUT_DIR)/logs/synth.log > /dev/null
	mv $@.tmp $@
	python3 $(FLOW_DIR)/cell_count.py $(OUT_DIR)/synth_stat.txt | tee $(OUT_DIR)/cell_count.txt

synth: $(OUT_DIR)/1_synth.v

# FLOORPLAN
$(OUT_DIR)/floorplan.stamp: $(OUT_DIR)/1_synth.v FORCE
	$(call refresh_stamp,$(OUT_DIR)/1_synth.v $(OPENROAD_COMMON) $(FLOW_DIR)/floorplan.tcl)

$(OUT_DIR)/2_1_floorplan.odb: $(OUT_DIR)/floorplan.stamp
	$(call run_openroad,floorplan)

floorplan: $(OUT_DIR)/2_1_floorplan.odb

# POWER GRID
$(OUT_DIR)/pdn.stamp: $(OUT_DIR)/2_1_floorplan.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/2_1_floorplan.odb $(OPENROAD_COMMON) $(FLOW_DIR)/pdn.tcl)

$(OUT_DIR)/2_2_pdn.odb: $(OUT_DIR)/pdn.stamp
	$(call run_openroad,pdn)

pdn: $(OUT_DIR)/2_2_pdn.odb

# GLOBAL PLACEMENT AND SCAN
$(OUT_DIR)/gplace.stamp: $(OUT_DIR)/2_2_pdn.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/2_2_pdn.odb $(OPENROAD_COMMON) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/ports.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/gplace.tcl)

$(OUT_DIR)/3_1_gplace.odb: $(OUT_DIR)/gplace.stamp
	$(call run_openroad,gplace)

gplace: $(OUT_DIR)/3_1_gplace.odb

# REPAIR AND DETAILED PLACEMENT
$(OUT_DIR)/place.stamp: $(OUT_DIR)/3_1_gplace.odb FORCE
	$(call refresh_stamp,$(OUT_DIR)/3_1_gplace.odb $(OPENROAD_COMMON) $(FLOW_DIR)/place.tcl)

$(OUT_DIR)/3_place.odb: $(OUT_DIR)/place.stamp
	$(call run_openroad,place)

place: $(OUT_DIR)/3_place.odb

# CHECKS
floorplan-check: $(OUT_DIR)/3_place.odb
	$(OPENROAD) -no_init -python -exit checks/floorplan_check.py $(OUT_DIR)/3_place.odb

# The damaged copy must fail the check, so this target fails when the check passes.
floorplan-check-fault: $(OUT_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit tests/cases/floorplan/damage.tcl
	! $(OPENROAD) -no_init -python -exit checks/floorplan_check.py $(OUT_DIR)/damaged.odb

early: $(OUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT_DIR)/3_place.odb

# LAYOUT PICTURE
IMAGE_STAGE ?= 3_place
IMAGE ?= runs/$(if $(filter binner,$(BLOCK)),,$(BLOCK)_)$(IMAGE_STAGE).png
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x128.lef
export IMAGE_STAGE

layout-image: $(OUT_DIR)/$(IMAGE_STAGE).odb
	$(call run_openroad,image)
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def=$(OUT_DIR)/$(IMAGE_STAGE).def -rd lefs="$(IMAGE_LEFS)" -rd image=$(IMAGE)
