# Model checks of the bank's miss and invalidation protocol

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := bank_messages bank_pipeline

.PHONY: model
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, a deadlock or a cover that is never hit.
# The log is written under another name first, so that a failed run is checked again next time.
.PHONY: $(MODELS:%=$(BUILD)/%.log)
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	if timeout $(TIME_LIMIT) $< > $@.run 2>&1; then status=0; else status=$$?; fi; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired|cover" $@.run; \
	echo "$* took $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$* ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  sed -n '/error trace for/,$$p' $@.run | grep -E "fired|failed|deadlock|not hit" ; \
	  echo "$* failed, see $@.run"; exit 1; \
	fi
	@mv $@.run $@
