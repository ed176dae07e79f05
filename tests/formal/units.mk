# Unit equivalence with release 1.3

# The proofs read only the RTL and serve both grades. Every proof runs its
# base case and induction side by side, so each takes two cores.
UNIT_PROOF_DIR ?= build/formal/units
UNIT_PROOF_JOBS ?= 2
unit_proofs = BUILD=$(UNIT_PROOF_DIR) JOBS=$(UNIT_PROOF_JOBS) tests/formal/unit_equiv.sh

.PHONY: unit-proofs unit-proof-packet-decoder unit-proof-retry-control unit-proof-lane-sova
.PHONY: unit-proofs-bad-case unit-proof-packet-decoder-bad-case unit-proof-retry-control-bad-case
.PHONY: unit-proof-lane-sova-bad-case

unit-proofs:
	$(unit_proofs)

unit-proof-packet-decoder:
	$(unit_proofs) packet_decoder

unit-proof-retry-control:
	$(unit_proofs) retry_control

unit-proof-lane-sova:
	$(unit_proofs) lane_sova

# Each planted fault must end every proof of its unit, and the bounded check of
# its ports, in a counterexample from reset
unit-proofs-bad-case: unit-proof-packet-decoder-bad-case unit-proof-retry-control-bad-case \
  unit-proof-lane-sova-bad-case
	@echo "UNIT EQUIVALENCE BAD CASES PASS"

unit-proof-packet-decoder-bad-case:
	$(unit_proofs) --case tests/cases/unit_packet_decoder_bias_slice.sed packet_decoder \
	  ports matched any_start

unit-proof-retry-control-bad-case:
	$(unit_proofs) --case tests/cases/unit_retry_control_start_own_end.sed retry_control \
	  lanes2_ports lanes2_matched lanes2_any_start lanes3_matched lanes3_any_start

unit-proof-lane-sova-bad-case:
	$(unit_proofs) --case tests/cases/unit_lane_sova_steady_row_held.sed lane_sova \
	  ports matched any_start
