# Protocol models

MODEL_BUILD := build/model
MODEL_NAMES := connection pipeline
MODEL_THREADS := 8
MODEL_SECONDS := 300
MODEL_RUMUR_OPTIONS := --value-type int32_t --pack-state off --threads $(MODEL_THREADS)

# The connection model ends in a closed state with nothing to do, so its
# stuck check is the liveness property instead of deadlock detection.
MODEL_RUMUR_OPTIONS_connection := --deadlock-detection off
MODEL_RUMUR_OPTIONS_pipeline :=

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_OPTIONS) $(MODEL_RUMUR_OPTIONS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<

# Run each verifier, failing on an error or on the time limit
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking, limit $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, stopped after $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  grep -A2 -E 'error trace for|violated|not hit' $(MODEL_BUILD)/$*.log | head -20; \
	  echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s"
