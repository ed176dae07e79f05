# Metal-only ECOs on the spare cells of a routed layout

# Start layout: the routed layout of the release that METAL_ECO_START_COMMIT
# names, release 2.3 by default. Release 2.1 was the first release whose base
# layers hold spare cells. The current sources rebuild it in the grade's own folder, and
# eco-metal-start-check builds the commit itself and compares the two.
# METAL_ECO_START_LAYOUT and METAL_ECO_START_SYNTH can name a copy of a routed
# layout and its synthesized netlist instead.
METAL_ECO_START_COMMIT ?= 2fc4b00
METAL_ECO_START_LAYOUT ?= $(LAYOUT_DIR)
METAL_ECO_START_SYNTH ?= $(SYNTH_NETLIST)

# A cone's cells take spares within this distance (um, Manhattan) of its
# anchor: the spare cells' reach limit, which the specification derives from
# the control paths' slack
METAL_ECO_REACH ?= $(SPARE_REACH_LIMIT)

# The patch synthesized as eco-synth does is the equivalence reference; a
# second synthesis onto the spare masters alone gives the cones to map
METAL_ECO_DIR := $(ECO_BUILD)/metal
METAL_ECO_SYNTH_DIR := $(METAL_ECO_DIR)/synth
METAL_ECO_SYNTH := $(METAL_ECO_SYNTH_DIR)/vardar_ddnp.v
METAL_ECO_EDITS_DIR := $(METAL_ECO_DIR)/edits
METAL_ECO_EDITS := $(METAL_ECO_EDITS_DIR)/edits.tcl
METAL_ECO_LAYOUT := $(METAL_ECO_DIR)/layout
SYNTH_SPARES_RUN ?= $(error SYNTH_SPARES_RUN is not set: include tools/tools.mk)

.PHONY: eco-metal-start-check eco-metal-synth eco-metal-edits eco-metal-layout \
  eco_metal_test_case eco_metal_reach_test_case eco_metal_moved_test_case

# The start must be the release's layout, and must hold spare cells
eco-metal-start-check:
	@test -n "$(METAL_ECO_START_COMMIT)" \
	  || { echo "ECO METAL FAIL: set METAL_ECO_START_COMMIT to the release commit of the start layout"; exit 1; }
	$(MAKE) --no-print-directory eco-start-check ECO_START_COMMIT=$(METAL_ECO_START_COMMIT) \
	  ECO_START_LAYOUT=$(METAL_ECO_START_LAYOUT) ECO_START_SYNTH=$(METAL_ECO_START_SYNTH)
	@spares=$$(grep -cE '^ +- spare_g[0-9]+_[a-z0-9]+_[0-9]+ [A-Za-z0-9_]+ \+' $(METAL_ECO_START_LAYOUT)/final.def); \
	 test "$$spares" -gt 0 || { echo "ECO METAL FAIL: $(METAL_ECO_START_LAYOUT)/final.def holds no spare cells"; exit 1; }; \
	 echo "$(METAL_ECO_START_LAYOUT)/final.def holds $$spares spare cells, sha256 $$(sha256sum < $(METAL_ECO_START_LAYOUT)/final.def | cut -c1-64)"

# Synthesis of the patched RTL onto the start layout's spare masters, without clock gating
$(ECO_STAMPS)/metal_synth.hash: $(ECO_STAMPS)/source.done FORCE
	$(call hash_inputs,$(eco_rtl) $(METAL_ECO_START_LAYOUT)/final.def constraints/vardar_ddnp.sdc $(SYNTH_SPARES_SCRIPTS) tools/tools.mk,LANES=$(LANES))

$(METAL_ECO_SYNTH): $(ECO_STAMPS)/metal_synth.hash
	@mkdir -p $(METAL_ECO_SYNTH_DIR)
	@masters=$$(grep -oE '^ +- spare_g[0-9]+_[a-z0-9]+_[0-9]+ [A-Za-z0-9_]+' $(METAL_ECO_START_LAYOUT)/final.def \
	   | awk '{print $$3}' | grep -vE '^(SDF|TIE)' | sort -u | tr '\n' ' '); \
	 test -n "$$masters" || { echo "ECO METAL FAIL: no spare cells in $(METAL_ECO_START_LAYOUT)/final.def"; exit 1; }; \
	 echo "== synthesis of ECO $(ECO) onto the spare masters $$masters, log in $(METAL_ECO_SYNTH_DIR)/synth.log"; \
	 GRADE=$(SYNTH_GRADE) $(SYNTH_SPARES_RUN) $(LANES) $(SYNTH_THREADS) "$$masters" $(METAL_ECO_SYNTH_DIR) $(eco_rtl) \
	   > $(METAL_ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-metal-synth: $(ECO_DESIGN) $(ECO_SYNTH) $(METAL_ECO_SYNTH)

# Edits: the changed cones mapped onto the nearest free spare cells
$(ECO_STAMPS)/metal_edits.hash: $(METAL_ECO_SYNTH) FORCE
	$(call hash_inputs,$(METAL_ECO_START_SYNTH) $(ECO_SYNTH) $(METAL_ECO_SYNTH) $(METAL_ECO_START_LAYOUT)/final.v \
	  $(METAL_ECO_START_LAYOUT)/final.def scripts/eco_spare_map.py scripts/eco_patch.py scripts/netlist_graph.py,REACH=$(METAL_ECO_REACH))

$(METAL_ECO_EDITS): $(ECO_STAMPS)/metal_edits.hash
	@mkdir -p $(METAL_ECO_EDITS_DIR)
	@echo "== spare map of ECO $(ECO) within $(METAL_ECO_REACH) um, log in $(METAL_ECO_EDITS_DIR)/edits.log"
	@python3 scripts/eco_spare_map.py --old $(METAL_ECO_START_SYNTH) --reference $(ECO_SYNTH) --new $(METAL_ECO_SYNTH) \
	  --layout $(METAL_ECO_START_LAYOUT)/final.v --def $(METAL_ECO_START_LAYOUT)/final.def \
	  --reach $(METAL_ECO_REACH) -o $@.new > $(METAL_ECO_EDITS_DIR)/edits.log 2>&1 \
	  || { grep -E "^(ECO METAL FAIL|ERROR)" $(METAL_ECO_EDITS_DIR)/edits.log || tail -20 $(METAL_ECO_EDITS_DIR)/edits.log; exit 1; }
	@grep -E "^(endpoints|registers|hold mux|spares used|clock:)" $(METAL_ECO_EDITS_DIR)/edits.log
	@mv $@.new $@

eco-metal-edits: $(METAL_ECO_EDITS)

# Metal-only stage on a copy of the start's final database, then the GDS
$(ECO_STAMPS)/metal_layout.hash: $(METAL_ECO_EDITS) FORCE
	$(call hash_inputs,$(METAL_ECO_EDITS) flow/eco_metal.tcl flow/eco_common.tcl $(route_helpers) $(LAYOUT_SDC_INPUTS) \
	  $(METAL_ECO_START_LAYOUT)/final.odb $(METAL_ECO_START_LAYOUT)/final.spef,)

$(METAL_ECO_LAYOUT)/final.def: $(ECO_STAMPS)/metal_layout.hash
	rm -rf $(METAL_ECO_LAYOUT)
	mkdir -p $(METAL_ECO_LAYOUT)/logs
	cp $(METAL_ECO_START_LAYOUT)/final.odb $(METAL_ECO_LAYOUT)/start.odb
	cp $(METAL_ECO_START_LAYOUT)/final.spef $(METAL_ECO_LAYOUT)/start.spef
	$(call run_eco_stage,$(METAL_ECO_LAYOUT),flow/eco_metal.tcl,$(METAL_ECO_EDITS),10_eco_metal,metal-only ECO stage,spares used)

$(METAL_ECO_LAYOUT)/final.v $(METAL_ECO_LAYOUT)/final.spef $(METAL_ECO_LAYOUT)/final.odb: $(METAL_ECO_LAYOUT)/final.def ; @:

$(METAL_ECO_LAYOUT)/vardar_ddnp.gds: $(METAL_ECO_LAYOUT)/final.def scripts/merge_gds.py
	@echo "== GDS merge, log in $(METAL_ECO_LAYOUT)/logs/gds.log"
	@$(call merge_gds,$(METAL_ECO_LAYOUT)/final.def,$@,$(METAL_ECO_LAYOUT)/logs/gds.log)

eco-metal-layout: $(METAL_ECO_LAYOUT)/vardar_ddnp.gds

# The chain on a trial patch that adds a free-running and a gated register and changes the stop register
METAL_ECO_TRIAL_ROOT ?= $(BUILD)/eco_metal_trial
METAL_ECO_TRIAL_PATCH ?= tests/cases/spare_trial.patch

eco_metal_test_case:
	$(MAKE) --no-print-directory ECO=spare_trial ECO_ROOT=$(METAL_ECO_TRIAL_ROOT) ECO_PATCHES=$(METAL_ECO_TRIAL_PATCH) \
	  eco-metal-synth eco-metal-edits eco-metal-layout
	@log=$(METAL_ECO_TRIAL_ROOT)/$(GRADE)/metal/edits/edits.log; \
	 grep -qE "^registers changed: [1-9][0-9]*, added: [1-9]" $$log \
	   || { echo "the trial patch changed or added no register"; exit 1; }; \
	 grep -qE "^spares used: [1-9]" $$log || { echo "the trial patch used no spare cell"; exit 1; }
	@echo "the metal-only ECO chain applied the trial patch to the $(GRADE) layout"

# A patch that needs more spares than lie within reach must stop the map with the counts
METAL_ECO_REACH_ROOT ?= $(BUILD)/eco_metal_reach
METAL_ECO_REACH_PATCH ?= tests/cases/spare_trial_parity.patch

eco_metal_reach_test_case:
	@$(MAKE) --no-print-directory ECO=spare_reach ECO_ROOT=$(METAL_ECO_REACH_ROOT) ECO_PATCHES=$(METAL_ECO_REACH_PATCH) \
	  eco-metal-synth
	@log=$(METAL_ECO_REACH_ROOT)/$(GRADE)/reach.log; \
	 if $(MAKE) --no-print-directory ECO=spare_reach ECO_ROOT=$(METAL_ECO_REACH_ROOT) ECO_PATCHES=$(METAL_ECO_REACH_PATCH) \
	     eco-metal-edits > $$log 2>&1; then \
	   cat $$log; echo "the spare map took $(METAL_ECO_REACH_PATCH), which needs more spares than lie within reach"; exit 1; \
	 elif ! grep -E "^ECO METAL FAIL: the patch needs [0-9]+ spare [a-z0-9]+ within" $$log; then \
	   tail -20 $$log; echo "the spare map failed on $(METAL_ECO_REACH_PATCH), but not on the spare count"; exit 1; \
	 fi
	@echo "the spare map rejected $(METAL_ECO_REACH_PATCH) as expected"

# Edits that move a cell must stop the stage before routing
METAL_ECO_MOVED_EDITS ?= tests/cases/spare_edits_moved.tcl
METAL_ECO_MOVED_LAYOUT := $(METAL_ECO_TRIAL_ROOT)/$(GRADE)/moved

eco_metal_moved_test_case:
	rm -rf $(METAL_ECO_MOVED_LAYOUT)
	mkdir -p $(METAL_ECO_MOVED_LAYOUT)
	cp $(METAL_ECO_START_LAYOUT)/final.odb $(METAL_ECO_MOVED_LAYOUT)/start.odb
	cp $(METAL_ECO_START_LAYOUT)/final.spef $(METAL_ECO_MOVED_LAYOUT)/start.spef
	@log=$(METAL_ECO_MOVED_LAYOUT)/10_eco_metal.log; \
	 if LAYOUT_DIR=$(METAL_ECO_MOVED_LAYOUT) FLOW_SDC="$(FLOW_SDC)" ECO_EDITS=$(METAL_ECO_MOVED_EDITS) $(PNR) flow/eco_metal.tcl \
	     > $$log 2>&1; then \
	   tail -20 $$log; echo "the metal-only ECO stage took $(METAL_ECO_MOVED_EDITS), which moves a cell"; exit 1; \
	 elif ! grep -E "^(base layers:|STAGE FAILED: the edits added, removed, moved or resized a cell)" $$log; then \
	   tail -20 $$log; echo "the metal-only ECO stage failed on $(METAL_ECO_MOVED_EDITS), but not on the moved cell"; exit 1; \
	 fi
	@echo "the metal-only ECO stage rejected $(METAL_ECO_MOVED_EDITS) as expected"
