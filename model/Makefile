# Protocol models, checked with rumur

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := messages bank_pipeline

.PHONY: model force

model: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out (exit 124) counts as a failure, as does an unreached cover.
check-%: $(BUILD)/% force
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -A3 "error trace for\|not hit" $(BUILD)/$*.log; \
	  tail -4 $(BUILD)/$*.log; \
	  echo "$* FAILED with exit $$status"; \
	  exit 1; \
	fi
	@echo "$* passed:" $$(grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1)
