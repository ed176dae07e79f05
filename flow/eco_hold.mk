# ECO stage verdict on hold

# The stage must pass a flow hold held between zero and the repair's aim, and fail one held below zero
ECO_HOLD_AIM := $(shell sed -n 's/^set eco_hold_margin \([0-9.]*\).*/\1/p' flow/settings.tcl)

eco_hold_test_cases: $(LAYOUT_DIR)/9_detail_route.odb
	@test -n "$(ECO_HOLD_AIM)" || { echo "no eco_hold_margin in flow/settings.tcl"; exit 1; }
	@echo "== ECO stage on a flow hold held between 0 and $(ECO_HOLD_AIM) ps, log in $(ECO_TEST_DIR)/hold_band/logs/10_eco.log"
	@$(call eco_test_case,hold_band,eco_hold_band.tcl) \
	  || { tail -20 $(ECO_TEST_DIR)/hold_band/logs/10_eco.log; echo "the ECO stage failed on a flow hold within its aim"; exit 1; }
	@sed -n '/^hold band/,/^held every/p;/^repair rounds/p;/^flow hold/p' $(ECO_TEST_DIR)/hold_band/logs/10_eco.log
	@awk -v aim=$(ECO_HOLD_AIM) '/^flow hold/ { found = 1; after = $$4 } \
	  END { exit !(found && after >= 0 && after < aim) }' $(ECO_TEST_DIR)/hold_band/logs/10_eco.log \
	  || { echo "the flow hold after the ECO is not between 0 and $(ECO_HOLD_AIM) ps"; exit 1; }
	@echo "== ECO stage on a flow hold held below 0 ps, log in $(ECO_TEST_DIR)/hold_below/logs/10_eco.log"
	@if $(call eco_test_case,hold_below,eco_hold_below.tcl); then \
	  echo "the ECO stage passed with a flow hold below zero"; exit 1; \
	fi
	@grep -q "^landed the flow hold" $(ECO_TEST_DIR)/hold_below/logs/10_eco.log \
	  || { tail -20 $(ECO_TEST_DIR)/hold_below/logs/10_eco.log; echo "the edits did not land the flow hold below zero"; exit 1; }
	@sed -n '/^bypassed/p;/^landed/p;/^held every/p;/^flow hold/p' $(ECO_TEST_DIR)/hold_below/logs/10_eco.log
	@grep -E "^STAGE FAILED: .*(negative|violations are left)" $(ECO_TEST_DIR)/hold_below/logs/10_eco.log \
	  || { tail -20 $(ECO_TEST_DIR)/hold_below/logs/10_eco.log; echo "the ECO stage failed for another reason"; exit 1; }
	@echo "the ECO stage passed the flow hold within its aim and rejected the one below zero as expected"

.PHONY: eco_hold_test_cases
