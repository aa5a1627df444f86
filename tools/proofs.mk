# Proofs that a mutant left alive by the sign-off runs changes nothing that
# leaves the front end, run outside CI

PROOF_OUT := $(BUILD)/proofs
PROOF_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*))
FRONT_PATCH ?= tests/cases/ctx_front_queue_shift.patch

.PHONY: front-proof
front-proof: rtl/ctx_pkg.sv rtl/ctx_clock_gate.sv rtl/ctx_front.sv tests/cases/ctx_front_seen.sv \
		$(FRONT_PATCH) tools/front_proof.sh
	@mkdir -p $(PROOF_OUT)
	set -o pipefail; tools/front_proof.sh $(PROOF_OUT)/front $(FRONT_PATCH) $(PROOF_LIBS) \
	  2>&1 | tee $(PROOF_OUT)/front.log
