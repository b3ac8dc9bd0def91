# PROTOCOL MODELS

MODEL_DIR     := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_NAMES   := messages pipeline
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16

# Rule variants that must each give a counterexample, as model:CONSTANT:value
MODEL_CASES := \
	messages:REFILL_HOLDS_ENTRY:false \
	messages:ERROR_TURNS_DRAIN:false \
	messages:ONE_COPY_OUTSIDE:false \
	messages:DRAIN_ENDS_AT_APPLY:false \
	messages:MATCH_JOINS_QUEUE:false \
	pipeline:SUBWORD_WRITE_DELAY:3 \
	pipeline:SHARE_COUNTS_PIPELINE:false

.PHONY: model model-cases model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error, leaves a cover unreached or passes the time limit fails.
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .bin,$(MODEL_NAMES)))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) nice ./$(MODEL_DIR)/$$name.bin > $$log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$states ($$seconds s)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "model $$name: FAIL, see $$log"; \
	    grep -A2 'error trace for' $$log | tail -1; status=1; \
	  fi; \
	done; \
	exit $$status

model-cases: | model-tool
	@mkdir -p $(MODEL_DIR)/cases
	@status=0; \
	for case in $(MODEL_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  base=$(MODEL_DIR)/cases/$$name-$$constant; \
	  sed "s/^\(  $$constant: \)[a-z0-9]*;/\1$$value;/" model/$$name.m > $$base.m; \
	  if cmp -s model/$$name.m $$base.m; then echo "case $$constant: constant not found"; status=1; continue; fi; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $$base.c $$base.m \
	    && $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_LIMIT) nice ./$$base.bin > $$base.log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q 'error trace for' $$base.log; then \
	    echo "case $$name $$constant = $$value: counterexample, $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "case $$name $$constant = $$value: FAIL, no counterexample (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status
