# PROTOCOL MODELS
MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_OUT)/messages.log $(MODEL_OUT)/bank_pipeline.log

$(MODEL_OUT)/%.c: $(MODEL_DIR)/murphi/%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits nonzero on an error and timeout gives 124, so either
# fails the target. The runs are kept in series to stay within four cores.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v 'states explored' $@.run | tail -60; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep -E 'states, .* rules fired' $@

$(MODEL_OUT)/bank_pipeline.log: | $(MODEL_OUT)/messages.log

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier
