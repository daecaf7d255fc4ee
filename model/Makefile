# Protocol models, run outside CI

BUILD := ../build/model
MODELS := host_protocol pipeline
THREADS := 2

.PHONY: all $(MODELS) pipeline_pointer_move
.SECONDARY:

all: $(MODELS) pipeline_pointer_move

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# The pipeline with the rule before the hand-over, where a store through
# another translation moves a dirty line's pointer
$(BUILD)/pipeline_pointer_move.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  HAND_OVER: 1;/  HAND_OVER: 0;/' $< > $@
	grep -q '^  HAND_OVER: 0;' $@

$(BUILD)/pipeline_pointer_move.c: $(BUILD)/pipeline_pointer_move.m
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and the log must also say so.
$(MODELS): %: $(BUILD)/%
	start=$$(date +%s); \
	./$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@: $$(grep -E 'states, .* rules fired' $(BUILD)/$@.log) wall $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$@.log

# This one must fail, and on the shootdown property only.
pipeline_pointer_move: %: $(BUILD)/%
	start=$$(date +%s); \
	./$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@: $$(grep -E 'states, .* rules fired' $(BUILD)/$@.log) wall $$(( $$(date +%s) - start )) s"; \
	test $$status -ne 0 && grep -q 'Assertion failed: .*store of a shot-down page left only in the cache' $(BUILD)/$@.log
