# Proof that the bank's surviving root gate mutant is harmless, run outside CI

BANK_PROOF_OUT := $(BUILD)/proofs
BANK_PATCH ?= tests/cases/ctx_bank_root_wake.patch

.PHONY: bank-proof
bank-proof: $(BANK_RTL) tests/cases/ctx_bank_core.sv $(BANK_PATCH) scripts/bank_proof.sh
	@mkdir -p $(BANK_PROOF_OUT)
	set -o pipefail; scripts/bank_proof.sh $(BANK_PROOF_OUT)/bank $(BANK_PATCH) 2>&1 | tee $(BANK_PROOF_OUT)/bank.log
