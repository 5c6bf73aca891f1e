# MURPHI MODELS
# Run outside CI: make model (about eight minutes on four threads), make model-selftest

MODEL_OUT := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --colour off
MODEL_CC := gcc -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

# $(1) run name, $(2) model source, $(3) extra rumur options
define model_check
	$(MODEL_RUMUR) $(3) --output $(MODEL_OUT)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || { tail -n 40 $(MODEL_OUT)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$(1).log
	grep -a 'states, ' $(MODEL_OUT)/$(1).log | sed 's/^/$(1): /'
endef

.PHONY: model
model:
	mkdir -p $(MODEL_OUT)
	sed 's/^  RESETS: true; /  RESETS: false;/' model/murphi/messages.m > $(MODEL_OUT)/messages_noreset.m
	grep -q '^  RESETS: false;' $(MODEL_OUT)/messages_noreset.m
	$(call model_check,messages_noreset,$(MODEL_OUT)/messages_noreset.m,)
	$(call model_check,messages_resets,model/murphi/messages.m,--bound 60)
	$(call model_check,pipeline,model/murphi/pipeline.m,--bound 18)
	sed 's/^  SLOTS: 1; /  SLOTS: 2; /' model/murphi/pipeline.m > $(MODEL_OUT)/pipeline_all_open.m
	grep -q '^  SLOTS: 2; ' $(MODEL_OUT)/pipeline_all_open.m
	$(call model_check,pipeline_all_open,$(MODEL_OUT)/pipeline_all_open.m,--bound 14)

# Each planted fault must fail its check: the old hold that also stops A2 to A4 (one slot) and an opening that
# waits for a line without evicting first (as many slots as lines) fail the line pool's progress check, and an
# eviction that leaves an opening of the old list unmarked fails the check that a commit records its way only
# in an entry of its own list (review row 27).
# $(1) run name, $(2) model source, $(3) sed script of the fault, $(4) the failed assertion's text
define model_fault
	sed -f $(3) $(2) > $(MODEL_OUT)/$(1).m
	! cmp -s $(2) $(MODEL_OUT)/$(1).m
	$(MODEL_RUMUR) --bound 12 --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1
	grep -a 'Assertion failed: .*$(4)' $(MODEL_OUT)/$(1).log
endef

.PHONY: model-selftest
model-selftest:
	mkdir -p $(MODEL_OUT)
	$(call model_fault,fault_line_hold,model/murphi/pipeline.m,tests/cases/murphi_line_hold.sed,line pool hold stops the line that would refill it)
	sed 's/^  SLOTS: 1; /  SLOTS: 2; /' model/murphi/pipeline.m > $(MODEL_OUT)/pipeline_all_open.m
	$(call model_fault,fault_no_early_evict,$(MODEL_OUT)/pipeline_all_open.m,tests/cases/murphi_early_evict.sed,line pool hold stops the line that would refill it)
	$(call model_fault,fault_lost_mark,model/murphi/pipeline.m,tests/cases/murphi_lost_mark.sed,commit records a way in an entry of another list)
	@echo "PASS model-selftest: every planted fault fails its check"
