# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
handoff_design := vardar_ddnp
handoff_views := $(addprefix $(HANDOFF_DIR)/$(handoff_design),.gds .lef .v .spef .sdc _ss.lib _ff.lib)
handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(LAYOUT_DIR)

# Copies of the routed layout and the constraints
$(HANDOFF_DIR)/$(handoff_design).gds: $(LAYOUT_DIR)/vardar_ddnp.gds
$(HANDOFF_DIR)/$(handoff_design).v: $(LAYOUT_DIR)/final.v
$(HANDOFF_DIR)/$(handoff_design).spef: $(LAYOUT_DIR)/final.spef
$(HANDOFF_DIR)/$(handoff_design).sdc: constraints/vardar_ddnp.sdc

$(HANDOFF_DIR)/$(handoff_design).gds $(HANDOFF_DIR)/$(handoff_design).v \
$(HANDOFF_DIR)/$(handoff_design).spef $(HANDOFF_DIR)/$(handoff_design).sdc:
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/$(handoff_design).lef: flow/abstract.tcl flow/settings.tcl flow/common.tcl $(LAYOUT_DIR)/final.odb
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== abstract, log in $(HANDOFF_DIR)/logs/abstract.log"
	@$(handoff_env) $(PNR) flow/abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; rm -f $@; exit 1; }
	@grep -h '^abstract ' $(HANDOFF_DIR)/logs/abstract.log

# Strip the driving cells from the constraints of the timing views
$(HANDOFF_DIR)/timing_views.sdc: constraints/vardar_ddnp.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "set_driving_cell is left in $@"; rm -f $@; exit 1; }

# Timing views, one session for each corner
handoff_corner_ss := slow
handoff_corner_ff := fast

$(HANDOFF_DIR)/$(handoff_design)_%.lib: flow/timing_model.tcl flow/settings.tcl flow/common.tcl \
    $(HANDOFF_DIR)/timing_views.sdc $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@test -n "$(handoff_corner_$*)" || { echo "no corner for the view $*"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== timing view $* at the $(handoff_corner_$*) corner, log in $(HANDOFF_DIR)/logs/timing_$*.log"
	@$(handoff_env) HANDOFF_CORNER=$(handoff_corner_$*) HANDOFF_VIEW=$(handoff_design)_$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/timing_views.sdc \
	  $(PNR) flow/timing_model.tcl > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/timing_$*.log; rm -f $@; exit 1; }
	@grep -h '^worst slack' $(HANDOFF_DIR)/logs/timing_$*.log

# Check the abstract and the timing views against the netlist
check_handoff: $(handoff_views)
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(handoff_design).v \
	  lef --lef $(HANDOFF_DIR)/$(handoff_design).lef
	python3 scripts/check_handoff.py --netlist $(HANDOFF_DIR)/$(handoff_design).v \
	  liberty --slow $(HANDOFF_DIR)/$(handoff_design)_ss.lib --fast $(HANDOFF_DIR)/$(handoff_design)_ff.lib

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

handoff: check_handoff
	@ls -l $(handoff_views)

.PHONY: handoff check_handoff check_handoff_bad_case
