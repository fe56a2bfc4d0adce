# ===========================================================================
# model.mk  build and run the protocol models
# ===========================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODELS        := protocol slice_pipeline

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, which fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 3 "^State Space Explored" $@
