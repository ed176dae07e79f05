# Project checks of the targets that sign-off does not measure

# Inputs: the newest layout, and the netlist whose activity gives power, with its parasitics once routed
CHECK_LAYOUT ?= $(firstword $(wildcard $(FINAL_DIR)/final.def) $(FINAL_DIR)/6_detail_place.def)
POWER_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/final.v) $(SYNTH_NETLIST))
POWER_SPEF ?= $(if $(filter $(FINAL_DIR)/final.v,$(POWER_NETLIST)),$(wildcard $(FINAL_DIR)/final.spef))
CHECK_DIR := $(FINAL_BUILD)/checks
POWER_WORK := $(CHECK_DIR)/power
# The testbench runs at the grade's period, which the timer holds the constraints to
power_grade := --grade $(GRADE) --period-ps $(CLK_PERIOD_PS)
POWER_SCRIPTS := scripts/power_run.py scripts/power_report.py scripts/power_loads.tcl scripts/tt_libraries.tcl \
  scripts/liberty_models.py \
  scripts/domain_cells.py scripts/netlist_graph.py tests/power/ddnp_power_window.sv

# Scan description of the routed netlist, which the scan shift simulation reads
# (SCAN_DESCRIPTION is set in flow/handoff.mk, whose handoff target needs it)
SCAN_LAYOUT ?= $(FINAL_DIR)/final.def
SCAN_CELLS := $(CHECK_DIR)/cells
scan_sim_env = $(if $(GATE_SIM_RUN),GATE_SIM_RUN="$(GATE_SIM_RUN)")

.PHONY: check-own check-own-bad check-clock-gating check-vt check-scan-shift check-power check-spares spare-budget scan-description

check-own: check-clock-gating check-vt check-scan-shift check-power check-spares

check-clock-gating:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/clock_gating_share.py $(CHECK_LAYOUT) | tee $(CHECK_DIR)/clock_gating.log

# Spare cells: kinds in every group, area against the sign-off's cell area, and the reach from
# any standard-cell site to the nearest group, whose limit doc/specification.rst derives
SPARE_REACH_LIMIT := 90
SPARE_REPORT ?= $(wildcard $(FINAL_BUILD)/signoff/$(CONFIG_NAME)/report.json)

check-spares:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/spare_report.py $(CHECK_LAYOUT) --reach-limit $(SPARE_REACH_LIMIT) \
	  $(if $(SPARE_REPORT),--report $(SPARE_REPORT)) --json $(CHECK_DIR)/spares.json | tee $(CHECK_DIR)/spares.log

# Setup slack of the control units' register inputs at SS, which the reach limit rests on
spare-budget: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef
	@mkdir -p $(CHECK_DIR)/spare_budget
	GRADE=$(GRADE) SPARE_BUDGET_THREADS=$(PNR_THREADS) SPARE_BUDGET_DEF=$(FINAL_DIR)/final.def \
	  SPARE_BUDGET_SPEF=$(FINAL_DIR)/final.spef SPARE_BUDGET_OUT=$(CHECK_DIR)/spare_budget.txt \
	  LAYOUT_DIR=$(CHECK_DIR)/spare_budget $(PNR) scripts/spare_budget.tcl > $(CHECK_DIR)/spare_budget.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/spare_budget.log; exit 1; }
	cat $(CHECK_DIR)/spare_budget.txt

check-vt:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/vt_share.py $(CHECK_LAYOUT) | tee $(CHECK_DIR)/vt_share.log

$(SCAN_DESCRIPTION): $(FINAL_DIR)/final.v constraints/vardar_ddnp.sdc constraints/grades.tcl scripts/scan_description.py \
    scripts/scan_chains.py scripts/scan_timing.tcl scripts/tt_libraries.tcl scripts/netlist_graph.py
	@mkdir -p $(@D) $(CHECK_DIR)
	set -o pipefail; python3 scripts/scan_description.py --netlist $(FINAL_DIR)/final.v --grade $(GRADE) \
	  --sdc constraints/vardar_ddnp.sdc --work $(CHECK_DIR)/scan_description -o $@ \
	  | tee $(CHECK_DIR)/scan_description.log

scan-description: $(SCAN_DESCRIPTION)

check-scan-shift: $(SCAN_DESCRIPTION)
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(scan_sim_env) scripts/scan_shift_sim.sh --description $(SCAN_DESCRIPTION) \
	  --work $(CHECK_DIR)/scan --cells $(SCAN_CELLS) $(SCAN_LAYOUT) | tee $(CHECK_DIR)/scan_shift.log

check-power:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/power_run.py --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  $(power_grade) --work $(POWER_WORK) | tee $(CHECK_DIR)/power.log

# Re-detect power of the routed layout by unit and kind of cell
POWER_BREAKDOWN := $(CHECK_DIR)/power_breakdown.rst

$(POWER_BREAKDOWN): $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef $(POWER_SCRIPTS) scripts/power_breakdown.py \
    scripts/power_quiet_registers.py \
    scripts/clock_gating_share.py constraints/vardar_ddnp.sdc constraints/grades.tcl
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/power_run.py --netlist $(FINAL_DIR)/final.v --spef $(FINAL_DIR)/final.spef \
	  $(power_grade) --work $(POWER_WORK) --loads redetect --instances | tee $(CHECK_DIR)/power_breakdown.log
	set -o pipefail; python3 scripts/power_breakdown.py --netlist $(POWER_WORK)/netlist.v \
	  --instances $(POWER_WORK)/redetect.instances --fabric $(POWER_WORK)/fabric_cells.txt \
	  --power $(POWER_WORK)/redetect.power -o $@.new | tee -a $(CHECK_DIR)/power_breakdown.log
	set -o pipefail; python3 scripts/power_quiet_registers.py --saif $(POWER_WORK)/redetect.saif \
	  --instances $(POWER_WORK)/redetect.instances | tee -a $(CHECK_DIR)/power_breakdown.log
	mv $@.new $@

power-breakdown: $(POWER_BREAKDOWN)

# Standard-cell area by unit and kind, of the synthesized and the routed netlist; the routed sum must
# match sign-off's cell_area_um2 where a sign-off report of the layout is given
AREA_REPORT ?= $(wildcard $(FINAL_BUILD)/signoff/$(CONFIG_NAME)/report.json)
AREA_BREAKDOWN := $(CHECK_DIR)/area_breakdown.rst
AREA_BREAKDOWN_SYNTH := $(CHECK_DIR)/area_breakdown_synth.rst

$(AREA_BREAKDOWN_SYNTH): $(SYNTH_NETLIST) scripts/area_breakdown.py scripts/unit_attribution.py scripts/netlist_graph.py
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/area_breakdown.py --netlist $(SYNTH_NETLIST) --title "synthesized standard-cell area" \
	  -o $@.new --json $(CHECK_DIR)/area_breakdown_synth.json | tee $(CHECK_DIR)/area_breakdown_synth.log
	mv $@.new $@

$(AREA_BREAKDOWN): $(FINAL_DIR)/final.v $(AREA_REPORT) scripts/area_breakdown.py scripts/unit_attribution.py \
    scripts/netlist_graph.py
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/area_breakdown.py --netlist $(FINAL_DIR)/final.v --title "routed standard-cell area" \
	  $(if $(AREA_REPORT),--report $(AREA_REPORT)) -o $@.new --json $(CHECK_DIR)/area_breakdown.json \
	  | tee $(CHECK_DIR)/area_breakdown.log
	mv $@.new $@

area-breakdown: $(AREA_BREAKDOWN_SYNTH) $(AREA_BREAKDOWN)

.PHONY: area-breakdown

.PHONY: power-breakdown

# Hand-off power report of the routed layout. It shares the check's simulations, and a report whose
# ratios fail is left in $@.new, so that make does not take it for done.
$(HANDOFF_DIR)/vardar_ddnp_power.rpt: $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef $(POWER_SCRIPTS) \
    constraints/vardar_ddnp.sdc constraints/grades.tcl $(LIMITS)
	@mkdir -p $(@D) $(CHECK_DIR)
	set -o pipefail; python3 scripts/power_run.py --netlist $(FINAL_DIR)/final.v --spef $(FINAL_DIR)/final.spef \
	  $(power_grade) --work $(POWER_WORK) --report $@.new --limits $(LIMITS) | tee $(CHECK_DIR)/power_report.log
	mv $@.new $@

# Each check must reject its bad case in tests/cases, and for the expected reason
define expect_failure
	@echo "== $(1)"
	@if $(3) > $(CHECK_DIR)/bad_$(1).log 2>&1; then \
	  tail -5 $(CHECK_DIR)/bad_$(1).log; echo "$(1) passed a bad input"; exit 1; \
	elif ! grep -E "$(2)" $(CHECK_DIR)/bad_$(1).log; then \
	  tail -5 $(CHECK_DIR)/bad_$(1).log; echo "$(1) failed, but not with '$(2)'"; exit 1; \
	else \
	  echo "$(1) rejected its bad input as expected"; \
	fi
endef

check-own-bad: $(SCAN_DESCRIPTION)
	@mkdir -p $(CHECK_DIR)
	$(call expect_failure,clock_gating,CHECK FAIL clock_gating_share,\
	  python3 scripts/clock_gating_share.py tests/cases/clock_gating_ungated.v)
	$(call expect_failure,vt_share,CHECK FAIL vt_share,\
	  python3 scripts/vt_share.py tests/cases/vt_slvt_heavy.v)
	$(call expect_failure,scan_shift,SCAN FAIL [0-9]+ of 16 chains,\
	  $(scan_sim_env) scripts/scan_shift_sim.sh --description $(SCAN_DESCRIPTION) --cells $(SCAN_CELLS) \
	  --break tests/cases/scan_chain_broken.sed --work $(CHECK_DIR)/scan_bad $(SCAN_LAYOUT))
	$(call expect_failure,scan_description,SCAN FAIL 2 of 16 chains,\
	  $(scan_sim_env) scripts/scan_shift_sim.sh --description $(SCAN_DESCRIPTION) --cells $(SCAN_CELLS) \
	  --misdescribe tests/cases/scan_description_stale.sed --work $(CHECK_DIR)/scan_stale $(SCAN_LAYOUT))
	$(call expect_failure,power,POWER FAIL idle: activity on only,\
	  python3 scripts/power_run.py --netlist $(POWER_NETLIST) --loads idle --work $(CHECK_DIR)/power_bad \
	  $(power_grade) --saif tests/cases/power_sparse.saif)
	$(call expect_failure,power_period,POWER FAIL grade $(GRADE) gives clk a period of,\
	  python3 scripts/power_run.py --netlist $(POWER_NETLIST) --loads idle --work $(CHECK_DIR)/power_period \
	  --grade $(GRADE) --period-ps $$(( 2 * $(CLK_PERIOD_PS) )) --saif tests/cases/power_sparse.saif)
	$(call expect_failure,power_unreadable,POWER FAIL .* cannot read the number,\
	  python3 scripts/power_report.py tests/cases/power_unreadable.power)
	$(call expect_failure,power_breakdown,cells of the netlist have no power,\
	  python3 scripts/power_breakdown.py --netlist tests/cases/clock_gating_ungated.v \
	  --instances tests/cases/power_instances_short.txt --fabric /dev/null)
	$(call expect_failure,area_breakdown,the breakdown sums to .* cell_area_um2 is,\
	  python3 scripts/area_breakdown.py --netlist tests/cases/clock_gating_ungated.v \
	  --report tests/cases/area_report_wrong.json)
	sed -f tests/cases/spare_group_short.sed $(CHECK_LAYOUT) > $(CHECK_DIR)/spare_group_short.def
	$(call expect_failure,spares,SPARE FAIL group 07 holds,\
	  python3 scripts/spare_report.py $(CHECK_DIR)/spare_group_short.def --reach-limit $(SPARE_REACH_LIMIT))
	$(call expect_failure,power_quiet_registers,QUIET REGISTERS FAIL .* no scan flop,\
	  python3 scripts/power_quiet_registers.py --saif tests/cases/power_sparse.saif \
	  --instances tests/cases/power_instances_short.txt)
