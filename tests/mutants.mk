# Proofs of the sample memory's surviving mutants

# The proofs read only the RTL and serve both grades. Each proof runs two
# solver processes, and make -j2 runs both proofs side by side.
MUTANT_PROOF_DIR ?= build/mutant_proofs
mutant_proofs = BUILD=$(MUTANT_PROOF_DIR) tests/mutants/run_proofs.sh

.PHONY: mutant-proofs mutant-proof-sample-write mutant-proof-route-reset
.PHONY: mutant-proofs-bad-case mutant-proof-sample-write-bad-case mutant-proof-route-reset-bad-case

mutant-proofs: mutant-proof-sample-write mutant-proof-route-reset

mutant-proof-sample-write:
	$(mutant_proofs) sample_write

mutant-proof-route-reset:
	$(mutant_proofs) route_reset

# Each proof must fail once its harness loses the rule that it rests on
mutant-proofs-bad-case: mutant-proof-sample-write-bad-case mutant-proof-route-reset-bad-case

mutant-proof-sample-write-bad-case:
	$(mutant_proofs) --case tests/cases/sample_write_read_unwritten.sed sample_write

mutant-proof-route-reset-bad-case:
	$(mutant_proofs) --case tests/cases/route_reset_early_start.sed route_reset

# The rules that the proofs assume, checked on every testbench run
MUTANT_RULES_DIR ?= build/mutant_rules

.PHONY: mutant-proof-rules mutant-proof-rules-bad-case

mutant-proof-rules:
	BUILD=$(MUTANT_RULES_DIR) tests/mutants/run_rules.sh

mutant-proof-rules-bad-case:
	BUILD=$(MUTANT_RULES_DIR)/bad_case tests/mutants/run_rules.sh \
	  --case tests/cases/fetch_reads_past_sector.sed rtl/ddnp_retrainer_fetch.sv
