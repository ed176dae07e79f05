# Branch metric equivalence against release 1.3

# Each branch runs one solver process, and the script runs two branches side by side
BRANCH_METRIC_PROOF_DIR ?= $(CURDIR)/build/formal/branch_metric
BRANCH_METRIC_PROOF_TIMEOUT ?= 600
branch_metric_proof = BUILD=$(BRANCH_METRIC_PROOF_DIR) JOBS=2 PROOF_TIMEOUT=$(BRANCH_METRIC_PROOF_TIMEOUT) \
  $(CURDIR)/tests/formal/branch_metric_proof.sh

.PHONY: branch-metric-proof branch-metric-proof-bad-case

branch-metric-proof:
	$(branch_metric_proof)

# Each planted fault must be caught: the stage 4 gate and the first product's operand by the proof and
# from reset, the half shift by the product lemma
branch-metric-proof-bad-case:
	$(branch_metric_proof) --case $(CURDIR)/tests/cases/branch_metric_stage4_gate.sed
	$(branch_metric_proof) --case $(CURDIR)/tests/cases/branch_metric_first_product_noise.sed
	$(branch_metric_proof) --lemma-case $(CURDIR)/tests/cases/branch_metric_half_shift.sed
	@echo "BRANCH METRIC BAD CASES PASS"
