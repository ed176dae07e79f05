# Proof of the decision memory's read grant mutant

# The proof runs two solver processes, and the testbench builds with two jobs.
DECISION_READ_DIR ?= build/mutant_proofs
DECISION_READ_RULES_DIR ?= build/decision_read_rules

.PHONY: mutant-proof-decision-read mutant-proof-decision-read-bad-case
.PHONY: decision-read-rules decision-read-rules-bad-case

mutant-proof-decision-read:
	BUILD=$(DECISION_READ_DIR) tests/mutants/decision_read_prove.sh

# The proof must fail without its reader rule, and with a reader that waits only while the write-back is open
mutant-proof-decision-read-bad-case:
	BUILD=$(DECISION_READ_DIR) tests/mutants/decision_read_prove.sh --case tests/cases/decision_read_rule_dropped.sed
	BUILD=$(DECISION_READ_DIR) tests/mutants/decision_read_prove.sh --case tests/cases/decision_read_rule_same_cycle.sed

# The reader rule, checked on every testbench run
decision-read-rules:
	BUILD=$(DECISION_READ_RULES_DIR) tests/mutants/decision_read_rules.sh

decision-read-rules-bad-case:
	BUILD=$(DECISION_READ_RULES_DIR)/bad_case tests/mutants/decision_read_rules.sh \
	  --case tests/cases/decision_read_retry_opens_writeback.sed rtl/ddnp_packet_decoder.sv
