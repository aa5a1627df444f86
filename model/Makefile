# Model checks of the bank's miss and invalidation protocol

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := bank_messages bank_pipeline

# The verifier exits non-zero on a failed property, a deadlock or a cover that is never hit.
# Every model is run, even after a failure, and the target fails if any of them did.
.PHONY: model
model: $(MODELS:%=$(BUILD)/%)
	@failed=""; \
	for name in $(MODELS); do \
	  echo "checking $$name"; \
	  start=$$(date +%s); \
	  if timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then status=0; else status=$$?; fi; \
	  echo "$$name took $$(( $$(date +%s) - start )) s"; \
	  grep -E "states, .* rules fired|cover" $(BUILD)/$$name.log | sort -u; \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name ran past $(TIME_LIMIT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    sed -n '/error trace for/,$$p' $(BUILD)/$$name.log | grep -E "fired|failed|deadlock"; \
	    echo "$$name failed, see $(BUILD)/$$name.log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
