# Proof of lane 0's flush tracking mutant

# The proof runs two solver processes, and each simulation builds with two jobs.
SOVA_TRACK_DIR ?= build/mutant_proofs
SOVA_TRACK_RULES_DIR ?= build/sova_track_rules

.PHONY: mutant-proof-sova-track mutant-proof-sova-track-bad-case
.PHONY: sova-track-rules sova-track-rules-bad-case

mutant-proof-sova-track:
	BUILD=$(SOVA_TRACK_DIR) tests/mutants/sova_track_prove.sh

# The proof must fail without its start rule, and on a mutant that reaches the outputs without a flush
mutant-proof-sova-track-bad-case:
	BUILD=$(SOVA_TRACK_DIR) tests/mutants/sova_track_prove.sh --case tests/cases/sova_track_flush_allowed.sed
	BUILD=$(SOVA_TRACK_DIR) tests/mutants/sova_track_prove.sh --case tests/cases/sova_track_emit_inverted.sed

# The start rule, by a sweep of every retry length, lane jobs and every testbench run
sova-track-rules:
	BUILD=$(SOVA_TRACK_RULES_DIR) tests/mutants/sova_track_rules.sh

sova-track-rules-bad-case:
	BUILD=$(SOVA_TRACK_RULES_DIR)/bad_case tests/mutants/sova_track_rules.sh \
	  --case tests/cases/sova_track_lane0_flush.sed rtl/ddnp_retry_control.sv
