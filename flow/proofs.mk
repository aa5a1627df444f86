# Proof that the bank's surviving root gate mutant is harmless, run outside CI

BANK_PROOF_OUT := $(BUILD)/proofs
BANK_PATCH ?= tests/cases/ctx_bank_root_wake.patch

.PHONY: bank-proof
bank-proof: $(BANK_RTL) tests/cases/ctx_bank_core.sv $(BANK_PATCH) scripts/bank_proof.sh
	@mkdir -p $(BANK_PROOF_OUT)
	set -o pipefail; scripts/bank_proof.sh $(BANK_PROOF_OUT)/bank $(BANK_PATCH) 2>&1 | tee $(BANK_PROOF_OUT)/bank.log

# Proof that the bank port's request FIFO never reads past its array, run in CI.
# The sequential cell library gives the ports of the clock gate cell, which the proof cuts.
FIFO_PROOF_OUT := $(BUILD)/proofs/fifo
FIFO_PROOF_LIB := $(firstword $(wildcard $(BANK_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*))
FIFO_PATCH ?=

.PHONY: fifo-proof
fifo-proof: rtl/ctx_pkg.sv rtl/ctx_clock_gate.sv rtl/bank_port.sv tests/cases/bank_port_fifo.sv \
		$(FIFO_PATCH) scripts/fifo_proof.sh
	@mkdir -p $(FIFO_PROOF_OUT)
	set -o pipefail; scripts/fifo_proof.sh $(FIFO_PROOF_OUT) "$(FIFO_PROOF_LIB)" $(FIFO_PATCH) \
	  2>&1 | tee $(FIFO_PROOF_OUT)/proof.log
