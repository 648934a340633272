# Domain gate proofs of the top

DOMAIN_GATE_JOB = --models formal/domain_gate_models.sv --harness formal/domain_gate_harness.sv \
	--job formal/domain_gate.sby.in
DOMAIN_GATE_BAD_DIR = $(PROOF_DIR)/domain_gate_bad
domain_gate_rtl = $(filter-out %/cu_simd.sv,$(1))

# Write the proof of the top RTL $(1) into folder $(2) and run it. The
# partition is left out, since the job models it.
define domain_gate_proof
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/domain_gate_proof.py --rtl $(call domain_gate_rtl,$(1)) $(DOMAIN_GATE_JOB) --out $(2)
	$(call run_proof,$(2)/job.sby,$(2)/proof)
endef

.PHONY: domain-gate-proof domain-gate-proof-base domain-gate-proof-eco1 domain-gate-proof-900 domain-gate-proof-bad
domain-gate-proof: domain-gate-proof-base domain-gate-proof-eco1 domain-gate-proof-900

domain-gate-proof-base:
	$(call domain_gate_proof,$(tattler_cu_RTL),$(PROOF_DIR)/domain_gate_base)

domain-gate-proof-eco1: $(tattler_cu_eco1_SOURCE)/applied
	$(call domain_gate_proof,$(tattler_cu_eco1_RTL),$(PROOF_DIR)/domain_gate_eco1)

domain-gate-proof-900: $(grade_900_SOURCE)/applied
	$(call domain_gate_proof,$(tattler_cu_900_RTL),$(PROOF_DIR)/domain_gate_900)

# The proof of a copy of the top without the ld_valid term of the domain
# enable must fail on a load staging register. Only the induction step runs,
# because the credit return keeps the domain open for more than 64 cycles
# after reset, far deeper than the base case looks.
domain-gate-proof-bad:
	rm -rf $(DOMAIN_GATE_BAD_DIR) && mkdir -p $(DOMAIN_GATE_BAD_DIR)
	cp --parents $(call domain_gate_rtl,$(tattler_cu_RTL)) $(DOMAIN_GATE_BAD_DIR)/
	sed -i '/^ *|| ld_valid$$/d' $(DOMAIN_GATE_BAD_DIR)/rtl/top/cu_domain_enable.sv
	! cmp -s rtl/top/cu_domain_enable.sv $(DOMAIN_GATE_BAD_DIR)/rtl/top/cu_domain_enable.sv \
		|| { echo "domain_gate: no ld_valid term in rtl/top/cu_domain_enable.sv"; exit 1; }
	$(PYTHON) scripts/domain_gate_proof.py --rtl $(addprefix $(DOMAIN_GATE_BAD_DIR)/,$(call domain_gate_rtl,$(tattler_cu_RTL))) \
		$(DOMAIN_GATE_JOB) --out $(DOMAIN_GATE_BAD_DIR)
	sed -i 's/^smtbmc /smtbmc --induction /' $(DOMAIN_GATE_BAD_DIR)/job.sby
	grep -q "^smtbmc --induction " $(DOMAIN_GATE_BAD_DIR)/job.sby || { echo "domain_gate: no smtbmc engine in the job"; exit 1; }
	$(PROOF_EXE) -f -d $(DOMAIN_GATE_BAD_DIR)/proof $(DOMAIN_GATE_BAD_DIR)/job.sby > $(DOMAIN_GATE_BAD_DIR)/proof.log 2>&1 || true
	grep -q "returned FAIL for induction" $(DOMAIN_GATE_BAD_DIR)/proof.log \
		|| { tail -20 $(DOMAIN_GATE_BAD_DIR)/proof.log; echo "domain_gate: the proof did not fail without ld_valid"; exit 1; }
	grep -E "failed assertion .*held_u_load_" $(DOMAIN_GATE_BAD_DIR)/proof.log \
		|| { grep "failed assertion" $(DOMAIN_GATE_BAD_DIR)/proof.log; echo "domain_gate: no load staging register failed"; exit 1; }
