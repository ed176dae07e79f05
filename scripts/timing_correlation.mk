# Timing correlation between the flow's timer and sign-off

GRADE ?= 900mhz
CORRELATION_ROOT ?= build/corr/$(GRADE)
CORRELATION_LAYOUT ?= $(CORRELATION_ROOT)/layout
CORRELATION_SIGNOFF ?= $(CORRELATION_ROOT)/signoff_slack
CORRELATION_DIR ?= $(CORRELATION_ROOT)/timing
CORRELATION_THREADS := 4
CORRELATION_COUNT := 50

correlation_ends := $(CORRELATION_DIR)/ends.tsv
correlation_libs := $(CORRELATION_SIGNOFF)/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM
correlation_flow_spef := $(CORRELATION_LAYOUT)/final.spef
correlation_signoff_spef = $(CORRELATION_SIGNOFF)/parasitics/$(1).spef
correlation_env = GRADE=$(GRADE) FLOW_SDC=constraints/flow.sdc LAYOUT_DIR=$(CORRELATION_DIR) \
  CORRELATION_ENDS=$(correlation_ends) CORRELATION_OUT=$(CORRELATION_DIR)/$(1).tsv CORRELATION_THREADS=$(CORRELATION_THREADS)

# Sign-off's timer can't read the router's database, so its sessions read the
# one that sign-off wrote from the layout's DEF
timing_correlation_timer = openroad -exit -no_init -no_splash -threads $(CORRELATION_THREADS)

# Run one session: name, program, session, database, parasitics, then optional settings
define correlation_session
	@echo "== timing correlation: $(1), log in $(CORRELATION_DIR)/$(1).log"
	@$(call correlation_env,$(1)) CORRELATION_SESSION=$(3) CORRELATION_DB=$(4) \
	  CORRELATION_SPEF=$(5) $(6) $(2) scripts/timing_correlation.tcl > $(CORRELATION_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(CORRELATION_DIR)/$(1).log; exit 1; }
	@grep -E '^worst ' $(CORRELATION_DIR)/$(1).log
endef

.PHONY: timing-correlation timing-correlation-ends timing-correlation-arcs timing-correlation-hold timing-correlation-bad-case

timing-correlation-ends:
	@test -n "$(PNR)" || { echo "PNR is not set: give make -f tools/tools.mk first"; exit 1; }
	@test -f $(CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv || { echo "no sign-off slack check in $(CORRELATION_SIGNOFF)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	python3 scripts/timing_correlation.py ends --signoff $(CORRELATION_SIGNOFF) --count $(CORRELATION_COUNT) \
	  --out $(correlation_ends)

timing-correlation: timing-correlation-ends
	$(call correlation_session,flow,$(PNR),flow,$(CORRELATION_LAYOUT)/final.odb,$(correlation_flow_spef),CORRELATION_WORST=$(CORRELATION_COUNT))
	$(call correlation_session,signoff_spef,$(PNR),flow,$(CORRELATION_LAYOUT)/final.odb,$(call correlation_signoff_spef,SS))
	$(call correlation_session,signoff_session_slow,$(PNR),slow,$(CORRELATION_LAYOUT)/final.odb,$(call correlation_signoff_spef,SS),CORRELATION_LIBERTY_DIR=$(correlation_libs))
	$(call correlation_session,signoff_session_fast,$(PNR),fast,$(CORRELATION_LAYOUT)/final.odb,$(call correlation_signoff_spef,FF),CORRELATION_LIBERTY_DIR=$(correlation_libs))
	$(call correlation_session,signoff_timer_slow,$(timing_correlation_timer),slow,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,SS),CORRELATION_LIBERTY_DIR=$(correlation_libs))
	$(call correlation_session,signoff_timer_fast,$(timing_correlation_timer),fast,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,FF),CORRELATION_LIBERTY_DIR=$(correlation_libs))
	$(call correlation_session,timer_flow_spef_slow,$(timing_correlation_timer),slow,$(CORRELATION_SIGNOFF)/layout/final.odb,$(correlation_flow_spef),CORRELATION_LIBERTY_DIR=$(correlation_libs))
	$(call correlation_session,timer_flow_spef_fast,$(timing_correlation_timer),fast,$(CORRELATION_SIGNOFF)/layout/final.odb,$(correlation_flow_spef),CORRELATION_LIBERTY_DIR=$(correlation_libs))
	$(call correlation_session,flow_no_derate,$(PNR),flow,$(CORRELATION_LAYOUT)/final.odb,$(correlation_flow_spef),CORRELATION_DERATES=off)
	$(call correlation_session,signoff_no_derate_slow,$(timing_correlation_timer),slow,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,SS),CORRELATION_LIBERTY_DIR=$(correlation_libs) CORRELATION_DERATES=off)
	$(call correlation_session,signoff_no_derate_fast,$(timing_correlation_timer),fast,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,FF),CORRELATION_LIBERTY_DIR=$(correlation_libs) CORRELATION_DERATES=off)
	python3 scripts/timing_correlation.py compare --ends $(correlation_ends) \
	  --run flow=$(CORRELATION_DIR)/flow.tsv --run signoff_spef=$(CORRELATION_DIR)/signoff_spef.tsv \
	  --run signoff_session=$(CORRELATION_DIR)/signoff_session_slow.tsv,$(CORRELATION_DIR)/signoff_session_fast.tsv \
	  --run signoff_timer=$(CORRELATION_DIR)/signoff_timer_slow.tsv,$(CORRELATION_DIR)/signoff_timer_fast.tsv \
	  --run timer_flow_spef=$(CORRELATION_DIR)/timer_flow_spef_slow.tsv,$(CORRELATION_DIR)/timer_flow_spef_fast.tsv \
	  --run flow_no_derate=$(CORRELATION_DIR)/flow_no_derate.tsv \
	  --run signoff_no_derate=$(CORRELATION_DIR)/signoff_no_derate_slow.tsv,$(CORRELATION_DIR)/signoff_no_derate_fast.tsv \
	  --flow-worst $(CORRELATION_DIR)/flow_worst.tsv --signoff $(CORRELATION_SIGNOFF) \
	  --out $(CORRELATION_DIR)/parts.tsv --summary $(CORRELATION_DIR)/summary.txt

# Cell arcs of the compared paths, the router against openroad on sign-off's
# parasitics, with the delay calculation of every arc set of the chosen cells
CORRELATION_ARC_THRESHOLD := 2
CORRELATION_ARC_CELLS := ^(AO|OA)[0-9]+x
correlation_kit_libs := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_FF_nldm_211120.lib.gz)
correlation_arcs = CORRELATION_LIBERTY_DIR=$(correlation_libs) CORRELATION_ARCS=$(CORRELATION_DIR)/$(1)_arcs.tsv \
  CORRELATION_DCALC_CELLS='$(CORRELATION_ARC_CELLS)'
correlation_arc_files = $(CORRELATION_DIR)/arcs_$(1)_slow_arcs$(2),$(CORRELATION_DIR)/arcs_$(1)_fast_arcs$(2)

timing-correlation-arcs: timing-correlation-ends
	$(call correlation_session,arcs_router_slow,$(PNR),slow,$(CORRELATION_LAYOUT)/final.odb,$(call correlation_signoff_spef,SS),$(call correlation_arcs,arcs_router_slow))
	$(call correlation_session,arcs_router_fast,$(PNR),fast,$(CORRELATION_LAYOUT)/final.odb,$(call correlation_signoff_spef,FF),$(call correlation_arcs,arcs_router_fast))
	$(call correlation_session,arcs_openroad_slow,$(timing_correlation_timer),slow,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,SS),$(call correlation_arcs,arcs_openroad_slow))
	$(call correlation_session,arcs_openroad_fast,$(timing_correlation_timer),fast,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,FF),$(call correlation_arcs,arcs_openroad_fast))
	python3 scripts/cell_arc_trace.py compare --threshold $(CORRELATION_ARC_THRESHOLD) \
	  --first router=$(call correlation_arc_files,router,.tsv) --second openroad=$(call correlation_arc_files,openroad,.tsv) \
	  --out $(CORRELATION_DIR)/arcs.tsv --summary $(CORRELATION_DIR)/arcs_summary.txt
	python3 scripts/cell_arc_trace.py trace --arcs $(CORRELATION_DIR)/arcs.tsv \
	  --first router=$(call correlation_arc_files,router,_dcalc.txt) --second openroad=$(call correlation_arc_files,openroad,_dcalc.txt) \
	  --liberty $(correlation_kit_libs) --out $(CORRELATION_DIR)/arcs_trace.txt > $(CORRELATION_DIR)/arcs_trace.log
	@echo "cell arcs in $(CORRELATION_DIR)/arcs.tsv, their delay calculation in $(CORRELATION_DIR)/arcs_trace.txt"

# Hold from the scan inputs in the ECO stage's order (flow constraints, parasitics, then
# the function mode), the layout review's (flow constraints alone, read before the
# parasitics) and sign-off's. The input delays count from the register nearest the
# mean clock arrival, which each order picks on other wires.
CORRELATION_PORTS := scan_in*
correlation_ports = CORRELATION_PORTS='$(CORRELATION_PORTS)'

timing-correlation-hold: timing-correlation-ends
	$(call correlation_session,hold_eco_order,$(PNR),flow,$(CORRELATION_LAYOUT)/final.odb,$(correlation_flow_spef),$(correlation_ports))
	$(call correlation_session,hold_review_order,$(PNR),flow,$(CORRELATION_LAYOUT)/final.odb,$(correlation_flow_spef),$(correlation_ports) CORRELATION_FLOW_SDC_ONLY=1)
	$(call correlation_session,hold_signoff,$(timing_correlation_timer),fast,$(CORRELATION_SIGNOFF)/layout/final.odb,$(call correlation_signoff_spef,FF),CORRELATION_LIBERTY_DIR=$(correlation_libs) $(correlation_ports))
	python3 scripts/timing_correlation.py ports --run eco_order=$(CORRELATION_DIR)/hold_eco_order_ports.tsv \
	  --run review_order=$(CORRELATION_DIR)/hold_review_order_ports.tsv --run signoff=$(CORRELATION_DIR)/hold_signoff_ports.tsv \
	  --summary $(CORRELATION_DIR)/hold_ports.txt

# The script must stop on an endpoint that the layout lacks
timing-correlation-bad-case: timing-correlation-ends
	@printf 'setup\tno_such_cell/D\t0\n' > $(CORRELATION_DIR)/bad_ends.tsv
	@if $(call correlation_env,bad_case) CORRELATION_ENDS=$(CORRELATION_DIR)/bad_ends.tsv CORRELATION_SESSION=flow \
	    CORRELATION_DB=$(CORRELATION_LAYOUT)/final.odb CORRELATION_SPEF=$(correlation_flow_spef) \
	    $(PNR) scripts/timing_correlation.tcl > $(CORRELATION_DIR)/bad_case.log 2>&1; then \
	  echo "timing_correlation.tcl passed an endpoint that the layout lacks"; exit 1; \
	elif ! grep "STAGE FAILED: no pin or port no_such_cell/D" $(CORRELATION_DIR)/bad_case.log; then \
	  tail -5 $(CORRELATION_DIR)/bad_case.log; echo "timing_correlation.tcl failed, but not on the missing endpoint"; exit 1; \
	fi
	@echo "timing_correlation.tcl rejected the missing endpoint as expected"
	@if python3 scripts/timing_correlation.py compare --ends $(CORRELATION_DIR)/bad_ends.tsv \
	    --run flow=$(CORRELATION_DIR)/flow.tsv --run signoff_spef=$(CORRELATION_DIR)/flow.tsv \
	    --run signoff_session=$(CORRELATION_DIR)/flow.tsv --run signoff_timer=$(CORRELATION_DIR)/flow.tsv \
	    --out $(CORRELATION_DIR)/bad_parts.tsv > $(CORRELATION_DIR)/bad_compare.log 2>&1; then \
	  echo "timing_correlation.py passed a session that lacks an endpoint"; exit 1; \
	elif ! grep "TIMING CORRELATION FAIL .* lacks 1 endpoints, first no_such_cell/D" $(CORRELATION_DIR)/bad_compare.log; then \
	  cat $(CORRELATION_DIR)/bad_compare.log; echo "timing_correlation.py failed, but not on the missing endpoint"; exit 1; \
	fi
	@echo "timing_correlation.py rejected the missing endpoint as expected"
	@printf 'check\tendpoint\tinstance\tcell\tfrom\tto\tfrom_edge\tto_edge\tinput_slew\toutput_slew\tload\tdelay\n' \
	  | tee $(CORRELATION_DIR)/bad_arcs_first.tsv > $(CORRELATION_DIR)/bad_arcs_second.tsv
	@printf 'setup\tno_such_cell/D\tu1\tINVx1_ASAP7_75t_R\tA\tY\t^\tv\t10\t10\t1\t5\n' >> $(CORRELATION_DIR)/bad_arcs_first.tsv
	@printf 'setup\tother_cell/D\tu1\tINVx1_ASAP7_75t_R\tA\tY\t^\tv\t10\t10\t1\t5\n' >> $(CORRELATION_DIR)/bad_arcs_second.tsv
	@if python3 scripts/cell_arc_trace.py compare --first router=$(CORRELATION_DIR)/bad_arcs_first.tsv \
	    --second openroad=$(CORRELATION_DIR)/bad_arcs_second.tsv --out $(CORRELATION_DIR)/bad_arcs.tsv \
	    > $(CORRELATION_DIR)/bad_arcs.log 2>&1; then \
	  echo "cell_arc_trace.py passed arc lists of different endpoints"; exit 1; \
	elif ! grep "CELL ARC TRACE FAIL the two arc lists cover different endpoints" $(CORRELATION_DIR)/bad_arcs.log; then \
	  cat $(CORRELATION_DIR)/bad_arcs.log; echo "cell_arc_trace.py failed, but not on the endpoints"; exit 1; \
	fi
	@echo "cell_arc_trace.py rejected arc lists of different endpoints as expected"
