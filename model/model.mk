# Murphi model checks

RUMUR ?= rumur
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := command_table engine_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Rules whose removal must give a counterexample (DROP_RULE values)
command_table_DROPPED := 1 2 3 4 5 6 7 8 9 10 12 13
engine_pipeline_DROPPED := 1 2 3 4 5 6 7 8 9 11 12 13

# Rules whose removal must still pass. In the pipeline, oldest-first count
# and store grants put an install's writes ahead of a younger delete's reads.
command_table_IMPLIED :=
engine_pipeline_IMPLIED := 10

MODEL_VARIANTS := $(foreach name,$(MODEL_NAMES),$(foreach rule,$($(name)_DROPPED),$(name)_without_rule$(rule)))
MODEL_IMPLIED_VARIANTS := $(foreach name,$(MODEL_NAMES),$(foreach rule,$($(name)_IMPLIED),$(name)_without_rule$(rule)))

MODEL_PASS_LOGS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES) $(MODEL_IMPLIED_VARIANTS)))
MODEL_FAIL_LOGS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_VARIANTS)))
MODEL_MAIN_SOURCES := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES)))
MODEL_VARIANT_SOURCES := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_VARIANTS)))
MODEL_IMPLIED_SOURCES := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_IMPLIED_VARIANTS)))
MODEL_BINARIES := $(MODEL_MAIN_SOURCES:.c=) $(MODEL_VARIANT_SOURCES:.c=) $(MODEL_IMPLIED_SOURCES:.c=)

.PHONY: model model-clean

model: $(MODEL_PASS_LOGS) $(MODEL_FAIL_LOGS)
	@echo "model: all models passed, every cover was hit and every rule-removed variant failed"

$(MODEL_BUILD):
	mkdir -p $@

# Set the switch of each variant
define model_variant
$(MODEL_BUILD)/$(1)_without_rule$(2).m: $(MODEL_DIR)/$(1).m | $(MODEL_BUILD)
	sed 's/^  DROP_RULE: 0;/  DROP_RULE: $(2);/' $$< > $$@.tmp
	grep -q '^  DROP_RULE: $(2);' $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach name,$(MODEL_NAMES),$(foreach rule,$($(name)_DROPPED) $($(name)_IMPLIED),$(eval $(call model_variant,$(name),$(rule)))))

# Generate the checkers
$(MODEL_MAIN_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_IMPLIED_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# A variant runs on one thread so that its counterexample is a shortest one

$(MODEL_VARIANT_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) --quiet --threads 1 --deadlock-detection off --output $@ $<

$(MODEL_BINARIES): %: %.c
	@echo "model: compiling $@"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run the checkers of MODEL_THREADS threads one at a time after every
# compile, and the one-thread variants after them, so that make -j4 never
# runs more than four checker threads.
model_before := $(MODEL_BINARIES)
$(foreach log,$(MODEL_PASS_LOGS),$(eval $(log): | $(model_before))$(eval model_before := $(log)))
$(MODEL_FAIL_LOGS): | $(model_before)

# Run a model that must pass and hit every cover
$(MODEL_PASS_LOGS): %.log: %
	@echo "model: checking $(notdir $*)"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(notdir $*) ran out of time ($(MODEL_TIME_LIMIT) s)" >&2; exit 1; fi; \
	if grep -q 'not hit' $@.tmp; then \
	  grep 'not hit' $@.tmp >&2; echo "model: $(notdir $*) FAILED, a collision was never reached, see $@.tmp" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  grep -A 3 'error trace for' $@.tmp >&2; echo "model: $(notdir $*) FAILED, see $@.tmp" >&2; exit 1; fi
	@mv $@.tmp $@
	@echo "model: $(notdir $*) passed:$$(grep 'states,' $@)"

# Run a variant that must give a counterexample
$(MODEL_FAIL_LOGS): %.log: %
	@echo "model: checking $(notdir $*), expecting a counterexample"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(notdir $*) ran out of time ($(MODEL_TIME_LIMIT) s)" >&2; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace for' $@.tmp; then \
	  echo "model: $(notdir $*) found no counterexample, see $@.tmp" >&2; exit 1; fi
	@mv $@.tmp $@
	@echo "model: $(notdir $*) failed as expected:$$(grep -A 2 'error trace for' $@ | tail -n 1)"

model-clean:
	rm -rf $(MODEL_BUILD)
