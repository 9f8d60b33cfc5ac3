# ============================================================================
# Makefile : model checks of the line store protocol
# ============================================================================

# Usable alone (make -C model model) or included from the top level
MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 4
MODELS        := line_store_messages line_store_pipeline

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model
model: $(MODELS:%=model-%)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.check

# ----------------------------------------------------------------------------
# Checker generation
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes on a clean exit with no error in its summary. The targets are
# never files, so every call reruns the checker.
model-%: $(MODEL_BUILD)/%.check
	@echo "model $*: checking"
	@start=$$(date +%s); \
	if ! $< > $(MODEL_BUILD)/$*.log 2>&1 || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  tail -n 20 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED, log in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'), $$(( $$(date +%s) - start )) s wall"
