# ===========================================================================
# model.mk  build and run the protocol models
# ===========================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
PIPELINE_RUNS := fold one_stream copies
MODELS        := protocol slice_pipeline $(addprefix slice_pipeline_,$(PIPELINE_RUNS))

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

.SECONDARY: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m) $(MODEL_BUILD)/$(m).c) \
            $(foreach r,$(PIPELINE_RUNS),$(MODEL_BUILD)/slice_pipeline_$(r).m)

# Pipeline runs
# Each run is the pipeline model with other constants. The copy fails when
# a constant is not found, so that a run never checks the base model twice.
$(MODEL_BUILD)/slice_pipeline_fold.m: $(MODEL_DIR)/slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  BANK_FOLD *: *\)false;/\1true;/' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/slice_pipeline_one_stream.m: $(MODEL_DIR)/slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  LINE_COUNT *: *\)3;/\14;/' \
	    -e 's/^\(  STREAM_COUNT *: *\)2;/\11;/' \
	    -e 's/^\(  TAG_FIFO *: *\)false;/\1true;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 3
	mv $@.tmp $@

$(MODEL_BUILD)/slice_pipeline_copies.m: $(MODEL_DIR)/slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  STREAM_COUNT *: *\)2;/\11;/' \
	    -e 's/^\(  DUPLICATES *: *\)false;/\1true;/' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 2
	mv $@.tmp $@

# Verifiers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, and on a cover that is never
# hit, which fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 3 "^State Space Explored" $@
