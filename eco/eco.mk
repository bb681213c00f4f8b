# REVISION 2
# Revision 1's RTL and bench stay as committed. The revision-2 sources are a copy of them under
# build/rev2 with eco/revision2.patch applied, and eco/design.json names that copy.

REV2_DIR := build/rev2
REV2_PATCH := eco/revision2.patch
REV2_DESIGN := eco/design.json
REV2_STAMP := $(REV2_DIR)/patched
REV2_BENCH_DIR := build/bench-rev2
REV2_JSON = python3 -c 'import json,sys; d=json.load(open("$(REV2_DESIGN)")); print(eval(sys.argv[1]))'
REV2_RTL = $(shell $(REV2_JSON) '" ".join(d["files"])')
REV2_BENCH_FILES = $(shell $(REV2_JSON) '" ".join(d["bench"]["files"])')
REV2_BENCH_FLAGS = $(subst $(BENCH_DIR)/obj,$(REV2_BENCH_DIR)/obj,$(BENCH_FLAGS))

.PHONY: rev2-source bench-rev2 bench-rev2-build xcheck-rev2

rev2-source: $(REV2_STAMP)

# No fuzz, so that a patch which no longer fits the committed sources fails here.
$(REV2_STAMP): $(REV2_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb $@
	mkdir -p $(REV2_DIR)
	cp -r rtl tb $(REV2_DIR)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(REV2_DIR) < $(REV2_PATCH)
	touch $@

# BENCH
# The same build and runs as the revision-1 bench, on the patched copy.
bench-rev2-build: rev2-source
	mkdir -p $(REV2_BENCH_DIR)
	verilator $(REV2_BENCH_FLAGS) $(BENCH_MODELS) $(REV2_RTL) $(REV2_BENCH_FILES) > $(REV2_BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(REV2_BENCH_DIR)/build.log; exit 1; }

bench-rev2: bench-rev2-build
	@$(REV2_JSON) '"\n".join(d["bench"]["plusargs"])' > $(REV2_BENCH_DIR)/runs.txt
	@status=0; while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(REV2_BENCH_DIR)/obj/Vbinner_tb $$run +period_ns=1.176 > $(REV2_BENCH_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $(REV2_BENCH_DIR)/$$name.log | tail -1); \
		printf '%-28s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$verdict"; \
		grep -h '^FIGURE' $(REV2_BENCH_DIR)/$$name.log | sed 's/^/    /'; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(REV2_BENCH_DIR)/runs.txt; exit $$status

# X CHECK
xcheck-rev2: rev2-source
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(REV2_RTL)" XCHECK_WORK=$(REV2_DIR)/xcheck

# FOUR-LANE BENCH
# binner4 is built from the revision-2 sources, with the bench top that binner4.json names.
BENCH4_DESIGN := binner4.json
BENCH4_DIR := build/bench4
BENCH4_JSON = python3 -c 'import json,sys; d=json.load(open("$(BENCH4_DESIGN)")); print(eval(sys.argv[1]))'
BENCH4_RTL = $(shell $(BENCH4_JSON) '" ".join(d["files"])')
BENCH4_FILES = $(shell $(BENCH4_JSON) '" ".join(d["bench"]["files"])')
BENCH4_TOP = $(shell $(BENCH4_JSON) 'd["bench"]["top"]')
BENCH4_FLAGS = $(subst --top-module binner_tb,--top-module $(BENCH4_TOP),$(subst $(BENCH_DIR)/obj,$(BENCH4_DIR)/obj,$(BENCH_FLAGS)))

.PHONY: bench4 bench4-build

bench4-build: rev2-source
	mkdir -p $(BENCH4_DIR)
	verilator $(BENCH4_FLAGS) $(BENCH_MODELS) $(BENCH4_RTL) $(BENCH4_FILES) > $(BENCH4_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH4_DIR)/build.log; exit 1; }

bench4: bench4-build
	@$(BENCH4_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH4_DIR)/runs.txt
	@status=0; while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(BENCH4_DIR)/obj/V$(BENCH4_TOP) $$run +period_ns=1.176 > $(BENCH4_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $(BENCH4_DIR)/$$name.log | tail -1); \
		printf '%-28s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$verdict"; \
		grep -h '^FIGURE' $(BENCH4_DIR)/$$name.log | sed 's/^/    /'; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(BENCH4_DIR)/runs.txt; exit $$status
