DUAL_MODEL := dual_bank_lane
DUAL_FAULTS := bank grant pool credit

# FAULTS
# Each fault is a sed edit of the model's constants, the number of lines it
# must change, and the errors that count as finding it. The verifier runs on
# several threads, so a wrong list can show first as any of the list errors.
DUAL_LIST_ERRORS := granule slot written twice\|granule written into a chunk of another tile\|data granule on the link slot\|link granule off the last slot\|link to a chunk of another tile\|list runs into an unwritten granule\|list out of patch order\|entries lost or added\|pending entries out of patch order\|last granule

DUAL_EDIT_bank := s/^  FORWARD_WITHOUT_BANK : false;/  FORWARD_WITHOUT_BANK : true;/
DUAL_LINES_bank := 1
DUAL_FOUND_bank := $(DUAL_LIST_ERRORS)

DUAL_EDIT_grant := s/^  WRITTEN_BEFORE_GRANT : false;/  WRITTEN_BEFORE_GRANT : true;/
DUAL_LINES_grant := 1
DUAL_FOUND_grant := $(DUAL_LIST_ERRORS)

DUAL_EDIT_pool := s/^  PATCHES : 5; /  PATCHES : 7; /; s/^  POOL_CHUNKS : 32; /  POOL_CHUNKS : 20; /; s/^  HEADROOM : 32;/  HEADROOM : 20;/
DUAL_LINES_pool := 3
DUAL_FOUND_pool := pool overdrawn

DUAL_EDIT_credit := s/^  QUEUE_DEPTH : 8;/  QUEUE_DEPTH : 4;/; s/^  CREDIT_SPARE : 2; /  CREDIT_SPARE : 1; /
DUAL_LINES_credit := 2
DUAL_FOUND_credit := lane queue overflow

# VERIFIERS

DUAL_VERIFIERS := $(DUAL_FAULTS:%=$(MURPHI_BUILD)/$(DUAL_MODEL)_%)

.PRECIOUS: $(DUAL_VERIFIERS) $(DUAL_VERIFIERS:%=%.m) $(DUAL_VERIFIERS:%=%.c)

$(DUAL_VERIFIERS:%=%.m): $(MURPHI_BUILD)/$(DUAL_MODEL)_%.m: $(MURPHI_DIR)/$(DUAL_MODEL).m
	@mkdir -p $(@D)
	sed '$(DUAL_EDIT_$*)' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $(DUAL_LINES_$*)

$(DUAL_VERIFIERS:%=%.c): %.c: %.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	rumur --threads $(MURPHI_THREADS) --output $@ $<

# RUNS

.PHONY: murphi-dual murphi-dual-fault
murphi-dual: $(MURPHI_BUILD)/$(DUAL_MODEL)
	@echo "running $(DUAL_MODEL)"
	@$< > $<.log 2>&1 || { grep -A2 'error trace for' $<.log; grep 'not hit' $<.log; tail -n 8 $<.log; exit 1; }
	@tail -n 1 $<.log

# Every fault must be found, each by one of its own errors.
murphi-dual-fault: $(DUAL_FAULTS:%=murphi-dual-fault-%)

murphi-dual-fault-%: $(MURPHI_BUILD)/$(DUAL_MODEL)_%
	@if $< > $<.log 2>&1; then echo "fault $* not found"; exit 1; fi
	@grep -q '$(DUAL_FOUND_$*)' $<.log || { tail -n 20 $<.log; exit 1; }
	@echo "fault $* found: $$(grep -A2 'error trace for' $<.log | tail -n 1 | sed 's/^[[:space:]]*//')"
