# MURPHI MODELS
# Run outside CI: make model (about five minutes on four threads)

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
	$(call model_check,pipeline,model/murphi/pipeline.m,--bound 20)
