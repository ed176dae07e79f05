# Vardar-DDNP build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LANES ?= 2

# Speed grade: 900mhz (release 1.0) or 1ghz. Each grade builds in its own
# folder and has its own sign-off configuration; constraints/grades.tcl holds
# the period and port budgets of each.
export GRADE ?= 900mhz
LIMITS_900mhz := signoff/vardar_ddnp.limits.toml
LIMITS_1ghz := signoff/vardar_ddnp_1ghz.limits.toml
LIMITS := $(LIMITS_$(GRADE))
ifeq ($(LIMITS),)
$(error unknown GRADE $(GRADE): use 900mhz or 1ghz)
endif

# Functional ECOs on a routed layout (flow/eco.mk): ECO=NAME applies the
# patches of eco/NAME to a copy of the sources and has its own sign-off
# configuration. The mainline builds none.
ECO ?=
CONFIG_SUFFIX := $(if $(ECO),_$(ECO))
CONFIG_900mhz := signoff/vardar_ddnp$(CONFIG_SUFFIX).toml
CONFIG_1ghz := signoff/vardar_ddnp_1ghz$(CONFIG_SUFFIX).toml
CONFIG := $(CONFIG_$(GRADE))
CONFIG_NAME := $(basename $(notdir $(CONFIG)))
SIGNOFF_COMMON := signoff/vardar_ddnp_common.toml
BUILD := build/$(GRADE)
STAMPS := $(BUILD)/stamps
CLK_PERIOD_PS := $(shell echo 'set GRADE $(GRADE); source constraints/grades.tcl; puts [grade_value clk_period]' | tclsh 2>&1)
ifeq ($(shell echo '$(CLK_PERIOD_PS)' | grep -xE '[0-9]+'),)
$(error no period for GRADE $(GRADE) in constraints/grades.tcl: $(CLK_PERIOD_PS))
endif
# Cores for the sign-off command, and its options for a whole run, such as --record
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_FLAGS ?=

# Sources, as design.json lists them
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Synthesis results
SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/vardar_ddnp.v
SYNTH_STAGES := $(SYNTH_DIR)/stages

# Layout results, from flow/stages.mk
export LAYOUT_DIR := $(BUILD)/layout
include flow/stages.mk
include flow/eco_hold.mk

# Functional ECOs on the routed layout of release 1.1
include flow/eco.mk

# Metal-only ECOs on the spare cells of release 2.1's layout
include flow/eco_metal.mk

# The layout whose final views the checks and the hand-off judge: the ECO's, or the frozen design's.
# Their results go beside it, so that the two never share a folder.
FINAL_DIR := $(if $(ECO),$(ECO_LAYOUT),$(LAYOUT_DIR))
FINAL_BUILD := $(if $(ECO),$(ECO_BUILD),$(BUILD))
HANDOFF_DIR ?= $(FINAL_BUILD)/handoff
include flow/handoff.mk

# Checks of the targets that sign-off does not measure
include scripts/checks.mk

# Failing ends of a layout by class, at the grade's period
include scripts/grade_paths.mk

# Proofs that the sample memory's surviving mutants cannot be reached
include tests/mutants.mk

# Proof of the survivor unit's flush tracking mutant in lane 0
include tests/mutants_sova.mk

# Proof of the decision memory's read grant mutant
include tests/mutants_decision.mk

# Unit equivalence with release 1.3
include tests/formal/units.mk

# Branch metric equivalence with release 1.3
include tests/formal/branch_metric.mk

# Comparison of the changed units with release 1.3
include tests/review/review.mk

# The last stage that a target judges: CI stops once the spare cells are placed
LAST_STAGE ?= 6_detail_place
PLACED_DB = $(LAYOUT_DIR)/$(LAST_STAGE).odb
PLACED_DEF = $(LAYOUT_DIR)/$(LAST_STAGE).def

.PHONY: all bench synth lanes place equiv early check-floorplan signoff ci ci-signoff design-bench design-json xcheck FORCE

all: signoff

# Rewrite a hash file only when its inputs change in content, so that a
# touched but unchanged file rebuilds nothing
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Design description of the grade: design.json with the grade's compute period
DESIGN_JSON_900mhz := design.json
DESIGN_JSON := $(if $(ECO),$(ECO_DESIGN),$(or $(DESIGN_JSON_$(GRADE)),$(BUILD)/design.json))

$(BUILD)/design.json: design.json constraints/grades.tcl scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --grade $(GRADE) -o $@

design-json: $(DESIGN_JSON)

# Testbench of the frozen design, or of the ECO's patched copy, which runs from that copy's root
BENCH_ROOT := $(if $(ECO),$(ECO_SRC),.)
BENCH_DIR := $(if $(ECO),$(ECO_BUILD),$(BUILD))/bench
BENCH_STAMP := $(if $(ECO),$(ECO_STAMPS),$(STAMPS))/bench

$(BENCH_STAMP).hash: $(if $(ECO),$(ECO_DESIGN)) FORCE
	$(call hash_inputs,$(RTL) $(BENCH) models/*.sv tests/bench/run_bench.sh $(if $(ECO),$(ECO_SOURCE_FILES) $(ECO_PATCHES)),)

# Each grade builds the bench in its own folder, so both grades can run at once
$(BENCH_STAMP).done: $(BENCH_STAMP).hash
	BENCH_BUILD=$(abspath $(BENCH_DIR)) $(BENCH_ROOT)/tests/bench/run_bench.sh
	@touch $@

bench: $(BENCH_STAMP).done

# Synthesis
# Both grades map to the 900 MHz grade's constraints. Synthesis times wires by fan-out alone and reads paths 110 to
# 170 ps worse than the routed layout, so mapped to the 1.0 GHz period it built larger logic that repair did not need.
SYNTH_GRADE := 900mhz

$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(RTL) constraints/vardar_ddnp.sdc constraints/grades.tcl $(SYNTH_SCRIPTS) tools/tools.mk,GRADE=$(SYNTH_GRADE) LANES=$(LANES) VT=$(SYNTH_VT))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@echo "synthesis: LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	GRADE=$(SYNTH_GRADE) $(SYNTH_RUN) $(LANES) $(SYNTH_THREADS) "$(SYNTH_VT)" $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.rpt

synth: $(SYNTH_NETLIST)

# One outline for both grades, derived from both grades' synthesized netlists
OUTLINE_NETLISTS := 900mhz=build/900mhz/synth/vardar_ddnp.v 1ghz=build/1ghz/synth/vardar_ddnp.v
derive_outline = python3 scripts/derive_outline.py $(foreach netlist,$(OUTLINE_NETLISTS),--netlist $(netlist))

.PHONY: outline check-outline check-outline-bad-case outline-netlists
outline-netlists:
	$(MAKE) --no-print-directory GRADE=900mhz synth
	$(MAKE) --no-print-directory GRADE=1ghz synth

outline: outline-netlists
	$(derive_outline) -o flow/outline.tcl

check-outline: outline-netlists
	$(derive_outline) -o flow/outline.tcl --check

check-outline-bad-case: outline-netlists
	@if $(derive_outline) -o tests/cases/outline_stale.tcl --check > $(BUILD)/outline_bad.log 2>&1; then \
	  cat $(BUILD)/outline_bad.log; echo "check-outline passed a stale outline"; exit 1; \
	elif ! grep "OUTLINE FAIL" $(BUILD)/outline_bad.log; then \
	  tail -5 $(BUILD)/outline_bad.log; echo "check-outline failed, but not on the outline"; exit 1; \
	else \
	  echo "check-outline rejected tests/cases/outline_stale.tcl as expected"; \
	fi

# Trial synthesis for one, two and three lanes
lanes:
	@for lanes in 1 2 3; do \
	  dir=$(SYNTH_DIR)/lanes$$lanes; mkdir -p $$dir; \
	  echo "synthesis: LANES=$$lanes in $$dir"; \
	  GRADE=$(SYNTH_GRADE) $(SYNTH_RUN) $$lanes $(SYNTH_THREADS) "$(SYNTH_VT)" $$dir $(RTL) > $$dir/synth.log 2>&1 || exit 1; \
	  grep -h -E "^(cells|area|worst slack)" $$dir/results.rpt; \
	done

# Layout through detailed placement
place: $(PLACED_DB)

# Equivalence of the last placed netlist with the RTL
EQ_DIR ?= $(BUILD)/equiv

$(STAMPS)/equiv.hash: $(PLACED_DB) $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(PLACED_DB) $(SYNTH_STAGES)/ladder.txt $(RTL) $(EQUIV_SCRIPTS),LANES=$(LANES))

$(STAMPS)/equiv.done: $(STAMPS)/equiv.hash
	@mkdir -p $(EQ_DIR)
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(EQ_DIR)/placed.v $(PNR_NETLIST_RUN) > $(EQ_DIR)/write_netlist.log 2>&1
	$(EQUIV_RUN) $(EQ_DIR)/placed.v $(SYNTH_STAGES) $(EQ_DIR)/work $(LANES) $(RTL)
	@touch $@

equiv: $(STAMPS)/equiv.done

# Constraints and taps on the placed design
$(STAMPS)/early.hash: $(PLACED_DB) FORCE
	$(call hash_inputs,$(PLACED_DEF) constraints/vardar_ddnp.sdc constraints/grades.tcl $(CONFIG) $(SIGNOFF_COMMON) $(LIMITS) $(DESIGN_JSON),)

$(STAMPS)/early.done: $(STAMPS)/early.hash $(DESIGN_JSON)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early | tee $(BUILD)/early.log | tail -30
	@touch $@

early: $(STAMPS)/early.done

# Floorplan and scan targets
check-floorplan: check_floorplan

# Four-state reset check of the control outputs, on the ECO's RTL where there is one
xcheck: $(if $(ECO),eco-source)
	$(if $(ECO),XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_BUILD=$(ECO_BUILD)/xcheck) $(XCHECK_RUN)

# Sign-off checks that need only the sources
design-bench: $(DESIGN_JSON)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/design_bench

# Coverage joins from RTL freeze on
CI_CHECKS := lock,design,bench,mutants,coverage

ci-signoff: $(DESIGN_JSON)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# Continuous integration, each step timed: sign-off's checks of the sources
# and the flow through scan stitching for the 900 MHz grade, and beside them
# the same early checks of the 1 GHz grade
CI_STEPS := ci-signoff synth place equiv early check-floorplan check_floorplan_bad_case eco-frozen-bad-case \
  mutant-proofs mutant-proofs-bad-case mutant-proof-decision-read mutant-proof-decision-read-bad-case
CI_GRADE_STEPS := design-bench synth place equiv early check-floorplan
ci: export LAST_STAGE = 5b_spare_cells

# Run steps of one grade: grade, steps
define ci_steps
for step in $(2); do \
  echo "== ci: $$step ($(1))"; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory GRADE=$(1) ECO= $$step || { echo "== ci: $$step ($(1)) FAILED"; exit 1; }; \
  echo "$$step ($(1)) $$(( $$(date +%s) - start )) s" | tee -a build/ci/times.txt; \
done
endef

# The 1 GHz steps write to their own log, which is shown when both grades are done
ci:
	@mkdir -p build/ci
	@: > build/ci/times.txt
	@echo "== ci: 1ghz steps run beside the 900mhz steps, log in build/ci/1ghz.log"
	@( $(call ci_steps,1ghz,$(CI_GRADE_STEPS)) ) > build/ci/1ghz.log 2>&1 & grade_pid=$$!; \
	 ( $(call ci_steps,900mhz,$(CI_STEPS)) ); status=$$?; \
	 wait $$grade_pid; grade_status=$$?; \
	 echo "== ci: log of the 1ghz steps"; cat build/ci/1ghz.log; \
	 if [ $$status -ne 0 ] || [ $$grade_status -ne 0 ]; then echo "== ci: FAILED"; exit 1; fi
	@echo "== ci: passed"; cat build/ci/times.txt

# Release 2.0's routed layout of the grade, whose pins (shapes, edge and
# order) and outline the frozen check holds this layout to. It is built once
# from the release commit, and must have the hash of runs/release_2_0.rst.
FROZEN_START_COMMIT := 8e34f25
FROZEN_START_ROOT := build/release_2_0/$(GRADE)
FROZEN_START_BUILT := $(FROZEN_START_ROOT)/build/$(GRADE)/layout/final.def
FROZEN_START := $(BUILD)/frozen_start/final.def
FROZEN_START_SHA256_900mhz := e0e3c1f820f7549e59ea903d8c3504488bcc3beb0a40ecfffc120b61cfc0b4ca
FROZEN_START_SHA256_1ghz := 5e3c9f1065aa279b1a1ce1fced5da63c7d875bbd17f71f0ea37736dbdbef5ccb

$(FROZEN_START_BUILT):
	@echo "== layout of release commit $(FROZEN_START_COMMIT) in $(FROZEN_START_ROOT)"
	rm -rf $(FROZEN_START_ROOT)
	mkdir -p $(FROZEN_START_ROOT)
	git archive $(FROZEN_START_COMMIT) | tar -x -C $(FROZEN_START_ROOT)
	$(MAKE) -C $(FROZEN_START_ROOT) --no-print-directory GRADE=$(GRADE) build/$(GRADE)/layout/final.def

$(FROZEN_START): $(FROZEN_START_BUILT)
	@sha=$$(sha256sum < $< | cut -c1-64); \
	 if [ "$$sha" != "$(FROZEN_START_SHA256_$(GRADE))" ]; then \
	   echo "FROZEN START FAIL: $< has sha256 $$sha, release 2.0 signed off $(FROZEN_START_SHA256_$(GRADE))"; exit 1; \
	 fi; echo "release 2.0 layout of $(GRADE): $<, sha256 $$sha"
	@mkdir -p $(@D)
	cp $< $@

frozen-start: $(FROZEN_START)

.PHONY: frozen-start

# Every level to GDS, then sign-off and the project's own checks. With an ECO
# the start layout is built and shown to be its release's, and the ECO is
# applied to it and judged. The trial ECO shows the chain on a known change.
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG_NAME)
SIGNOFF_STEPS_MAIN := design-json frozen-start bench xcheck synth check-outline check-outline-bad-case layout_final \
  eco_test_cases eco_hold_test_cases eco_mode_case_test_case equiv check-floorplan eco_functional_test_case check-own
SIGNOFF_STEPS_ECO := design-json bench xcheck synth eco-start-check eco_test_cases equiv check-floorplan \
  eco_functional_test_case eco-edits-repeat eco-layout eco-equiv eco-frozen-check check-own
SIGNOFF_STEPS := $(if $(ECO),$(SIGNOFF_STEPS_ECO),$(SIGNOFF_STEPS_MAIN))
signoff: export LAST_STAGE = 10_eco

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== signoff: $$step FAILED"; exit 1; }; \
	done
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(BUILD)/signoff.log | tail -40

FORCE:

# Workload and commands at other lane counts, outside CI
.PHONY: bench-lanes
bench-lanes: $(if $(ECO),$(ECO_DESIGN))
	LANES_BUILD=$(abspath $(BENCH_DIR))/lanes $(BENCH_ROOT)/tests/bench/run_lanes.sh
