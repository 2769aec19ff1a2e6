BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4

checks := slot_lifecycle slice_pipeline slice_pipeline_one_slot

all: $(checks:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/slice_pipeline_one_slot.m: slice_pipeline.m | $(BUILD)
	sed -e 's/^  SLOT_COUNT: 2;/  SLOT_COUNT: 1;/' \
	    -e 's/^  OPEN_BUDGET: 2;/  OPEN_BUDGET: 3;/' \
	    -e 's/^  STALE_BUDGET: 0;/  STALE_BUDGET: 1;/' $< > $@
	test $$(grep -c -e '^  SLOT_COUNT: 1;' -e '^  OPEN_BUDGET: 3;' -e '^  STALE_BUDGET: 1;' $@) -eq 3

$(BUILD)/slot_lifecycle.c: slot_lifecycle.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# The pipeline's clock rule is always enabled, and its bounded-wait
# assertions take the place of the deadlock check.
$(BUILD)/slice_pipeline.c: slice_pipeline.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/slice_pipeline_one_slot.c: $(BUILD)/slice_pipeline_one_slot.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	$< > $(BUILD)/$*.log 2>&1 || { grep -v '^	 thread' $(BUILD)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states,' $(BUILD)/$*.log
	touch $@

clean:
	rm -f $(checks:%=$(BUILD)/%.c) $(checks:%=$(BUILD)/%.verifier) \
	      $(checks:%=$(BUILD)/%.log) $(checks:%=$(BUILD)/%.pass) \
	      $(BUILD)/slice_pipeline_one_slot.m

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.verifier
