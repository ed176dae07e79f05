# Review of release 2.0's area changes

# The comparisons read only the RTL and release 1.3's commit, and serve both grades.
REVIEW_DIR ?= build/review
run_review = BUILD_DIR=$(REVIEW_DIR)/$(1) tests/review/run_review.sh

.PHONY: review-tests review-tests-bad-case review-layout review-layout-bad-case review-memory-clocks review-memory-clocks-bad-case
.PHONY: review-bad-branch-metric review-bad-packet-decoder review-bad-retry-control review-bad-sova

review-tests:
	$(call run_review,units)

# Each comparison must fail on its planted fault
review-tests-bad-case: review-bad-branch-metric review-bad-packet-decoder review-bad-retry-control review-bad-sova

review-bad-branch-metric:
	$(call run_review,bad_case) --fault tests/cases/review_branch_metric_minus_64.sed branch_metric

review-bad-packet-decoder:
	$(call run_review,bad_case) --fault tests/cases/review_packet_decoder_variance_top.sed packet_decoder

review-bad-retry-control:
	$(call run_review,bad_case) --fault tests/cases/review_retry_control_third_lane.sed retry_control

review-bad-sova:
	$(call run_review,bad_case) --fault tests/cases/review_sova_flush_limit.sed sova

# Memory clocking, hold margins and clock slew of a routed layout of the grade, by default the
# grade's own build. REVIEW_LAYOUT_DIR names another, such as a release build.
REVIEW_LAYOUT_DIR ?= $(LAYOUT_DIR)
REVIEW_THREADS ?= 2
review_layout = GRADE=$(GRADE) LAYOUT_DIR=$(REVIEW_LAYOUT_DIR) REVIEW_THREADS=$(REVIEW_THREADS) \
  $(PNR) tests/review/layout_review.tcl

review-layout review-layout-bad-case: PNR_THREADS = $(REVIEW_THREADS)

review-layout:
	@test -f $(REVIEW_LAYOUT_DIR)/final.odb || { echo "REVIEW FAIL: no $(REVIEW_LAYOUT_DIR)/final.odb"; exit 1; }
	FLOW_SDC=$(FLOW_SDC) $(review_layout)

# The same run must fail once the constraints ask for more hold than the memory writes keep
review-layout-bad-case:
	@test -f $(REVIEW_LAYOUT_DIR)/final.odb || { echo "REVIEW FAIL: no $(REVIEW_LAYOUT_DIR)/final.odb"; exit 1; }
	rm -rf $(REVIEW_DIR)/bad_constraints
	mkdir -p $(REVIEW_DIR)
	cp -r constraints $(REVIEW_DIR)/bad_constraints
	sed -i -f tests/cases/review_layout_hold_uncertainty.sed $(REVIEW_DIR)/bad_constraints/vardar_ddnp.sdc
	@if cmp -s constraints/vardar_ddnp.sdc $(REVIEW_DIR)/bad_constraints/vardar_ddnp.sdc; then \
	  echo "REVIEW FAIL: the planted fault changed nothing"; exit 1; fi
	@if FLOW_SDC=$(REVIEW_DIR)/bad_constraints/flow.sdc $(review_layout) > $(REVIEW_DIR)/layout_bad_case.log 2>&1; then \
	  tail -5 $(REVIEW_DIR)/layout_bad_case.log; echo "REVIEW FAIL: the layout review passed 80 ps of hold uncertainty"; exit 1; \
	elif ! grep "REVIEW FAIL: .* negative slack" $(REVIEW_DIR)/layout_bad_case.log; then \
	  tail -5 $(REVIEW_DIR)/layout_bad_case.log; echo "REVIEW FAIL: the layout review failed, but not on slack"; exit 1; \
	else \
	  grep -E "hold (FF|SS)" $(REVIEW_DIR)/layout_bad_case.log; \
	  echo "review-layout rejected tests/cases/review_layout_hold_uncertainty.sed as expected"; \
	fi

# Memory clock-pin slew at TT against the register clock pins' 60 ps. Release 2.0's layout of
# the grade, whose memory buffers sat at the nearest flop, must fail it.
REVIEW_BAD_LAYOUT_DIR ?= build/release_2_0/$(GRADE)/build/$(GRADE)/layout
memory_clock_review = GRADE=$(GRADE) REVIEW_THREADS=$(REVIEW_THREADS) FLOW_SDC=$(FLOW_SDC) \
  $(PNR) tests/review/memory_clock_slew.tcl

review-memory-clocks review-memory-clocks-bad-case: PNR_THREADS = $(REVIEW_THREADS)

review-memory-clocks:
	@test -f $(REVIEW_LAYOUT_DIR)/final.odb || { echo "REVIEW FAIL: no $(REVIEW_LAYOUT_DIR)/final.odb"; exit 1; }
	LAYOUT_DIR=$(REVIEW_LAYOUT_DIR) $(memory_clock_review)

review-memory-clocks-bad-case:
	@test -f $(REVIEW_BAD_LAYOUT_DIR)/final.odb || { echo "REVIEW FAIL: no $(REVIEW_BAD_LAYOUT_DIR)/final.odb (make frozen-start builds it)"; exit 1; }
	@mkdir -p $(REVIEW_DIR)
	@if LAYOUT_DIR=$(REVIEW_BAD_LAYOUT_DIR) $(memory_clock_review) > $(REVIEW_DIR)/memory_clocks_bad_case.log 2>&1; then \
	  tail -12 $(REVIEW_DIR)/memory_clocks_bad_case.log; echo "REVIEW FAIL: release 2.0's memory clocks passed"; exit 1; fi
	@grep -E "^(worst memory clock|REVIEW FAIL: a memory clock pin)" $(REVIEW_DIR)/memory_clocks_bad_case.log \
	  || { tail -12 $(REVIEW_DIR)/memory_clocks_bad_case.log; echo "REVIEW FAIL: failed for another reason"; exit 1; }
	@echo "release 2.0's memory clocks failed the review as expected"
