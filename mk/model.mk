# Murphi models of the page protocol, checked with rumur outside CI

MODELS := page_protocol slice_pipeline
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Deadlock detection is off because every model ends in a state with nothing
# left to do. Progress is checked by each model's liveness property instead.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

.PHONY: model

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@set -e; for name in $(MODELS); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A3 "^State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $$name: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -B2 -A2 "failed\|violated" $(MODEL_BUILD)/$$name.log | head -20; \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread
