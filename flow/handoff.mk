# Hand-off views

HANDOFF_DIR ?= build/$(GRADE)/handoff
HANDOFF_THREADS ?= 2
handoff_design := vardar_ddnp
# One of the views; its rule is in scripts/checks.mk, included later
SCAN_DESCRIPTION := $(HANDOFF_DIR)/vardar_ddnp_scan.rst
handoff_modes := func shift
handoff_corners := ss ff
handoff_sdcs := $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(handoff_design)_$(mode).sdc)
handoff_views := $(addprefix $(HANDOFF_DIR)/$(handoff_design),.gds .lef .v .spef _ss.lib _ff.lib) $(handoff_sdcs)
handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(FINAL_DIR)
handoff_timer = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
# The router's sessions for the views, on the hand-off's own share of the cores
handoff_pnr = $(subst -threads $(PNR_THREADS),-threads $(HANDOFF_THREADS),$(PNR))

# Copies of the routed layout
$(HANDOFF_DIR)/$(handoff_design).gds: $(FINAL_DIR)/vardar_ddnp.gds
$(HANDOFF_DIR)/$(handoff_design).v: $(FINAL_DIR)/final.v

$(HANDOFF_DIR)/$(handoff_design).gds $(HANDOFF_DIR)/$(handoff_design).v:
	@mkdir -p $(@D)
	cp $< $@

# Parasitics, extracted as sign-off extracts them. The router's own
# extraction (final.spef) left setup at SS 11.5 ps short of sign-off's figure,
# so OpenROAD's extractor makes this view, with the platform's via resistances.
$(HANDOFF_DIR)/$(handoff_design).spef: flow/handoff_parasitics.tcl flow/settings.tcl flow/common.tcl \
    $(FINAL_DIR)/final.def
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== parasitics, log in $(HANDOFF_DIR)/logs/parasitics.log"
	@$(handoff_env) HANDOFF_SPEF=$@ $(handoff_timer) flow/handoff_parasitics.tcl \
	  > $(HANDOFF_DIR)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/parasitics.log; rm -f $@; exit 1; }
	@grep -h '^parasitics' $(HANDOFF_DIR)/logs/parasitics.log

# Abstract
$(HANDOFF_DIR)/$(handoff_design).lef: flow/abstract.tcl flow/settings.tcl flow/common.tcl $(FINAL_DIR)/final.odb
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== abstract, log in $(HANDOFF_DIR)/logs/abstract.log"
	@$(handoff_env) $(handoff_pnr) flow/abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; rm -f $@; exit 1; }
	@grep -h '^abstract ' $(HANDOFF_DIR)/logs/abstract.log

# Constraints of each mode, with the register arrivals of both corners as numbers
$(HANDOFF_DIR)/$(handoff_design)_%.sdc $(HANDOFF_DIR)/arrivals_%.tsv: flow/handoff_constraints.tcl \
    flow/settings.tcl flow/common.tcl flow/route_common.tcl constraints/vardar_ddnp.sdc constraints/grades.tcl \
    $(FINAL_DIR)/final.odb $(HANDOFF_DIR)/$(handoff_design).spef
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== constraints of $* mode, log in $(HANDOFF_DIR)/logs/constraints_$*.log"
	@$(handoff_env) HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(handoff_design).spef \
	  $(handoff_pnr) flow/handoff_constraints.tcl > $(HANDOFF_DIR)/logs/constraints_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/constraints_$*.log; rm -f $(HANDOFF_DIR)/$(handoff_design)_$*.sdc; exit 1; }
	@grep -h -E '^(clk|fab_clk) |^hand-off' $(HANDOFF_DIR)/logs/constraints_$*.log

# Strip the driving cells from the function-mode constraints of the timing views
$(HANDOFF_DIR)/timing_views.sdc: $(HANDOFF_DIR)/$(handoff_design)_func.sdc
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "set_driving_cell is left in $@"; rm -f $@; exit 1; }

# Timing views, one session for each corner
handoff_corner_ss := slow
handoff_corner_ff := fast

$(HANDOFF_DIR)/$(handoff_design)_%.lib: flow/timing_model.tcl flow/settings.tcl flow/common.tcl \
    $(HANDOFF_DIR)/timing_views.sdc $(FINAL_DIR)/final.odb $(HANDOFF_DIR)/$(handoff_design).spef
	@test -n "$(handoff_corner_$*)" || { echo "no corner for the view $*"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== timing view $* at the $(handoff_corner_$*) corner, log in $(HANDOFF_DIR)/logs/timing_$*.log"
	@$(handoff_env) HANDOFF_CORNER=$(handoff_corner_$*) HANDOFF_VIEW=$(handoff_design)_$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/timing_views.sdc VARDAR_DDNP_CORNER=$* \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(handoff_design).spef \
	  $(handoff_pnr) flow/timing_model.tcl > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/timing_$*.log; rm -f $@; exit 1; }
	@grep -h '^worst slack' $(HANDOFF_DIR)/logs/timing_$*.log

# Check the abstract and the timing views against the netlist, and the
# constraints against the grade's period and budgets
handoff_check_sdc = python3 scripts/check_handoff.py sdc --grade $(GRADE) --shift $(HANDOFF_DIR)/$(handoff_design)_shift.sdc

check_handoff: $(handoff_views)
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(handoff_design).v \
	  lef --lef $(HANDOFF_DIR)/$(handoff_design).lef
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(handoff_design).v \
	  liberty --slow $(HANDOFF_DIR)/$(handoff_design)_ss.lib --fast $(HANDOFF_DIR)/$(handoff_design)_ff.lib
	$(handoff_check_sdc) --func $(HANDOFF_DIR)/$(handoff_design)_func.sdc

# The checks must reject an abstract with a pin missing and one turned round,
# and timing views given in the wrong order
check_handoff_bad_case: $(handoff_views)
	@mkdir -p $(HANDOFF_DIR)/bad
	@sed -e '/PIN eq_valid$$/,/END eq_valid$$/d' \
	  -e '/PIN dec_ready$$/,/END dec_ready$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(HANDOFF_DIR)/$(handoff_design).lef > $(HANDOFF_DIR)/bad/$(handoff_design).lef
	@if python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(handoff_design).v \
	    lef --lef $(HANDOFF_DIR)/bad/$(handoff_design).lef; then \
	  echo "check_handoff passed a damaged abstract"; exit 1; \
	else \
	  echo "check_handoff rejected the damaged abstract as expected"; \
	fi
	@if python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(handoff_design).v \
	    liberty --slow $(HANDOFF_DIR)/$(handoff_design)_ff.lib --fast $(HANDOFF_DIR)/$(handoff_design)_ss.lib; then \
	  echo "check_handoff passed the timing views in the wrong order"; exit 1; \
	else \
	  echo "check_handoff rejected the timing views in the wrong order as expected"; \
	fi

# Run-time copies of the sequential libraries for the read-back. The clock
# gate's clock arc loses its when condition, as in sign-off, because the timer
# otherwise passes no edge through a gate whose test enable is held high.
handoff_liberty_dir := $(HANDOFF_DIR)/liberty
handoff_seq_libs := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
handoff_liberty := $(addprefix $(handoff_liberty_dir)/,$(handoff_seq_libs))

$(handoff_liberty_dir)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;s/when : "(ENA) + (!ENA \* SE)";$$//}' $< > $@
	@! cmp -s $< $@ || { echo "no clock gate arc changed in $@"; rm -f $@; exit 1; }

# Read each mode's constraints back with the netlist and the parasitics, one session for each corner
handoff_readback_dir := $(HANDOFF_DIR)/readback
handoff_readbacks := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
  $(handoff_readback_dir)/$(mode)_$(corner).tsv))
handoff_readback_inputs := flow/handoff_timing_check.tcl flow/settings.tcl flow/common.tcl \
  $(HANDOFF_DIR)/$(handoff_design).v $(HANDOFF_DIR)/$(handoff_design).spef $(handoff_liberty)

# Read back SDC, corner, result file, log name
define handoff_readback
	@mkdir -p $(dir $(3)) $(HANDOFF_DIR)/logs
	@echo "== read back $(1) at $(2), log in $(HANDOFF_DIR)/logs/$(4).log"
	@$(handoff_env) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(1) HANDOFF_RESULT=$(3) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(handoff_design).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(handoff_design).spef \
	  HANDOFF_LIBERTY_DIR=$(handoff_liberty_dir) \
	  $(handoff_timer) flow/handoff_timing_check.tcl > $(HANDOFF_DIR)/logs/$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(4).log; rm -f $(3); exit 1; }
	@grep -h 'slack .* ns$$' $(HANDOFF_DIR)/logs/$(4).log
endef

define handoff_readback_rule
$(handoff_readback_dir)/$(1)_%.tsv: $(HANDOFF_DIR)/$(handoff_design)_$(1).sdc $(handoff_readback_inputs)
	$$(call handoff_readback,$$<,$$*,$$@,readback_$(1)_$$*)
endef
$(foreach mode,$(handoff_modes),$(eval $(call handoff_readback_rule,$(mode))))

# Compare the read-back slacks with the grade's sign-off figures. The
# per-mode figures come from a whole sign-off run of this layout, where one
# is present, and runs/signoff.csv gives the worst slacks of the last recorded run.
HANDOFF_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
HANDOFF_LIMIT_PS ?= 2
handoff_compare = python3 scripts/compare_handoff_timing.py --csv runs/signoff.csv \
  --name $(CONFIG_NAME) --period-ps $(CLK_PERIOD_PS) \
  $(if $(wildcard $(HANDOFF_SIGNOFF_RUN)/report.json),--signoff-run $(HANDOFF_SIGNOFF_RUN)) \
  --layout $(FINAL_DIR)/final.def --arrivals $(HANDOFF_DIR) --limit-ps $(HANDOFF_LIMIT_PS)

check_handoff_constraints: $(handoff_readbacks) scripts/compare_handoff_timing.py
	$(handoff_compare) --readback $(handoff_readback_dir) --table $(HANDOFF_DIR)/timing_comparison.rst

# The comparison must fail on a missing read-back figure and on a wrong port
# budget in the constraints, each for its own reason. A wrong output budget
# shows only in the output rows of a whole sign-off run, so that case needs one.
handoff_bad_dir := $(HANDOFF_DIR)/bad
handoff_missing_reason := FAIL: (shift FF hold|worst hold .*): no read-back figure
handoff_budget_reason := FAIL: func SS output setup: read-back

# Compare a damaged read-back folder, expected fault, description
define handoff_expect_failure
	@if $(handoff_compare) --readback $(1) > $(1)/compare.log 2>&1; then \
	  cat $(1)/compare.log; echo "the comparison passed $(3)"; exit 1; \
	elif ! grep -E '$(2)' $(1)/compare.log; then \
	  cat $(1)/compare.log; echo "the comparison failed on $(3), but not with '$(2)'"; exit 1; \
	else \
	  echo "the comparison rejected $(3) as expected"; \
	fi
endef

check_handoff_constraints_bad_case: $(handoff_readbacks) $(handoff_readback_inputs) scripts/compare_handoff_timing.py \
    scripts/check_handoff.py tests/cases/handoff_budget_wrong.sed tests/cases/handoff_readback_missing.sed
	@mkdir -p $(handoff_bad_dir)/budget $(handoff_bad_dir)/missing
	@echo "== read-back with a figure missing"
	cp $(handoff_readbacks) $(handoff_bad_dir)/missing/
	sed -i -f tests/cases/handoff_readback_missing.sed $(handoff_bad_dir)/missing/shift_ff.tsv
	@! cmp -s $(handoff_readback_dir)/shift_ff.tsv $(handoff_bad_dir)/missing/shift_ff.tsv \
	  || { echo "tests/cases/handoff_readback_missing.sed changed nothing"; exit 1; }
	$(call handoff_expect_failure,$(handoff_bad_dir)/missing,$(handoff_missing_reason),a read-back with a figure missing)
	@echo "== constraints with a wrong budget"
	sed -f tests/cases/handoff_budget_wrong.sed $(HANDOFF_DIR)/$(handoff_design)_func.sdc \
	  > $(handoff_bad_dir)/$(handoff_design)_func.sdc
	@! cmp -s $(HANDOFF_DIR)/$(handoff_design)_func.sdc $(handoff_bad_dir)/$(handoff_design)_func.sdc \
	  || { echo "tests/cases/handoff_budget_wrong.sed changed nothing"; exit 1; }
	@if $(handoff_check_sdc) --func $(handoff_bad_dir)/$(handoff_design)_func.sdc > $(handoff_bad_dir)/budget/check.log 2>&1; then \
	  cat $(handoff_bad_dir)/budget/check.log; echo "check_handoff passed constraints with a wrong budget"; exit 1; \
	elif ! grep 'gives llr_budget' $(handoff_bad_dir)/budget/check.log; then \
	  cat $(handoff_bad_dir)/budget/check.log; echo "check_handoff failed, but not on the LLR budget"; exit 1; \
	else \
	  echo "check_handoff rejected the constraints with a wrong budget as expected"; \
	fi
	@test -f $(HANDOFF_SIGNOFF_RUN)/report.json || { \
	  echo "no whole sign-off run of $(CONFIG_NAME) in $(HANDOFF_SIGNOFF_RUN), so the read-back comparison"; \
	  echo "cannot judge the wrong budget: runs/signoff.csv holds the worst slacks alone"; exit 1; }
	cp $(handoff_readbacks) $(handoff_bad_dir)/budget/
	$(call handoff_readback,$(handoff_bad_dir)/$(handoff_design)_func.sdc,ss,$(handoff_bad_dir)/budget/func_ss.tsv,readback_bad_budget)
	$(call handoff_expect_failure,$(handoff_bad_dir)/budget,$(handoff_budget_reason),constraints with a wrong budget)

# A further check of the views joins with a rule of its own, handoff: TARGET
# Power at the three loads and the scan description come from scripts/checks.mk
handoff: check_handoff check_handoff_constraints $(HANDOFF_DIR)/vardar_ddnp_power.rpt $(SCAN_DESCRIPTION)
	@ls -l $(handoff_views) $(HANDOFF_DIR)/vardar_ddnp_power.rpt $(SCAN_DESCRIPTION)

.PHONY: handoff check_handoff check_handoff_bad_case check_handoff_constraints check_handoff_constraints_bad_case
