# Murphi models of the buffer claim protocol

MODEL_DIR ?= formal
MODEL_BUILD ?= build/formal
MODEL_NAMES := claim_messages claim_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

# Run every model, then fail if any found an error, ran out of time or
# ended without the checker's closing summary.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	    echo "model $$name: checking, limit $(MODEL_SECONDS) s"; \
	    timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.txt 2>&1; \
	    status=$$?; \
	    grep -A2 "^State Space Explored" $(MODEL_BUILD)/$$name.txt | grep "states" | sed "s/^[[:space:]]*/model $$name: /"; \
	    if [ $$status -eq 124 ]; then \
	        echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; failed=1; \
	    elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.txt; then \
	        grep -m 1 -E "failed|[Dd]eadlock" $(MODEL_BUILD)/$$name.txt; \
	        echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.txt"; failed=1; \
	    else \
	        echo "model $$name: pass"; \
	    fi; \
	done; \
	exit $$failed

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --pack-state off --colour off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
