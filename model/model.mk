# ============================================================================
# model.mk : generate, compile and run the Murphi protocol models
# ============================================================================

MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 2

MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off

MODELS        := amo_messages amo_pipeline

# ----------------------------------------------------------------------------
# Broken variants and the property each must fail
# ----------------------------------------------------------------------------
# The variants run on one thread, so that the first error found, and with it
# the reported property, is the same in every run.
MODEL_CASES   := model_pipeline_no_forward model_pipeline_early_grant \
                 model_messages_short_reset

EXPECT_model_pipeline_no_forward  := RMW read a word that misses an earlier update
EXPECT_model_pipeline_early_grant := RD and WR never share the SRAM port
EXPECT_model_messages_short_reset := more requests on a lane than its credits

# ----------------------------------------------------------------------------
# Generate and compile
# ----------------------------------------------------------------------------
$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# A broken variant is its model with the patch of tests/cases applied.
MODEL_OF_model_pipeline_no_forward  := amo_pipeline
MODEL_OF_model_pipeline_early_grant := amo_pipeline
MODEL_OF_model_messages_short_reset := amo_messages

$(MODEL_BUILD)/%.m: tests/cases/%.patch | $(MODEL_BUILD)
	cp model/$(MODEL_OF_$*).m $@
	patch --quiet $@ $<

$(MODEL_BUILD)/model_%.c: $(MODEL_BUILD)/model_%.m
	$(RUMUR) --threads 1 --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.m

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
.PHONY: model model-check model-cases

model: model-check model-cases

model-check: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: FAIL"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model $$name: FAIL"; exit 1; }; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	done

# A variant passes when its verifier reports an error naming the expected
# property, and fails when it finds none or a different one.
model-cases: $(MODEL_CASES:%=$(MODEL_BUILD)/%.verifier)
	@$(foreach name,$(MODEL_CASES), \
	  echo "model case $(name)"; \
	  if $(MODEL_BUILD)/$(name).verifier > $(MODEL_BUILD)/$(name).log 2>&1; then \
	    echo "model case $(name): FAIL, no error found"; exit 1; \
	  fi; \
	  grep -qF '$(EXPECT_$(name))' $(MODEL_BUILD)/$(name).log || \
	    { echo "model case $(name): FAIL, expected $(EXPECT_$(name))"; exit 1; }; \
	  echo "model case $(name): failed as expected";)
