BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --set-capacity 1073741824
CC = cc
CFLAGS = -std=c11 -O2 -mcx16

MODELS = messages pipeline

all: models variants

# broken variants, each of which must fail: name, model, sed expression
define variant
$(BUILD)/$(1).m: $(2).m | $(BUILD)
	sed -e '$(3)' $$< > $$@
	! cmp -s $$< $$@
VARIANTS += $(1)
endef

off = s/^\(  $(1) : \)true;/\1false;/

$(eval $(call variant,messages-keep-disabled,messages,$(call off,DROP_DISABLED)))
$(eval $(call variant,messages-reuse-active,messages,$(call off,WAIT_INACTIVE)))
$(eval $(call variant,messages-align-in-chunk,messages,$(call off,ALIGN_AT_BOUNDARY)))
$(eval $(call variant,messages-scan-words-uncounted,messages,$(call off,COUNT_SCAN_WORDS)))
$(eval $(call variant,messages-check-half-range,messages,$(call off,CHECK_WITHIN_WINDOW)))
$(eval $(call variant,pipeline-keep-disabled,pipeline,$(call off,DROP_DISABLED)))
$(eval $(call variant,pipeline-scan-words-uncounted,pipeline,$(call off,COUNT_SCAN_WORDS)))
$(eval $(call variant,pipeline-set-word-uncounted,pipeline,$(call off,COUNT_SET_WORD)))
$(eval $(call variant,pipeline-align-in-chunk,pipeline,$(call off,ALIGN_AT_BOUNDARY)))
$(eval $(call variant,pipeline-check-half-range,pipeline,$(call off,CHECK_WITHIN_WINDOW)))
$(eval $(call variant,pipeline-no-entries-unaligned,pipeline,$(call off,UNALIGNED_ENTRIES)))
$(eval $(call variant,pipeline-window-r,pipeline,s/^  WINDOW : R - 1;/  WINDOW : R;/))
$(eval $(call variant,pipeline-no-window,pipeline,s/^  WINDOW : R - 1;/  WINDOW : M \/ 2 + 1;/))

.PHONY: all models variants clean
.SECONDARY:

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model that runs past LIMIT seconds fails and must be cut down
$(BUILD)/%.pass: $(BUILD)/%
	@echo "check $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { grep -m1 -E 'Assertion failed|Invariant|violated|undefined value' $(BUILD)/$*.log; tail -n 5 $(BUILD)/$*.log; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log
	@grep 'states, ' $(BUILD)/$*.log
	@touch $@

# the verifier exits 1 when it finds an error and 0 when it finds none
$(BUILD)/%.fail: $(BUILD)/%
	@echo "check that $* fails"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1 || { echo "$* did not fail"; exit 1; }
	@grep -q 'error(s) found' $(BUILD)/$*.log
	@grep -m1 -E 'Assertion failed|Invariant|violated|undefined value' $(BUILD)/$*.log
	@touch $@

clean:
	rm -rf $(BUILD)
