# Vardar-DDNP build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LANES ?= 2
STAMPS := build/stamps
CONFIG := signoff/vardar_ddnp.toml
# Cores for the sign-off command, and its options for a whole run, such as --record
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_FLAGS ?=

# Sources, as design.json lists them
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Synthesis results
SYNTH_DIR := build/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/vardar_ddnp.v
SYNTH_STAGES := $(SYNTH_DIR)/stages

# Layout results, from flow/stages.mk
export LAYOUT_DIR ?= build/layout
include flow/stages.mk
include flow/handoff.mk

# Checks of the targets that sign-off does not measure
include scripts/checks.mk

# The last stage that a target judges: CI stops after scan stitching
LAST_STAGE ?= 6_detail_place
PLACED_DB = $(LAYOUT_DIR)/$(LAST_STAGE).odb
PLACED_DEF = $(LAYOUT_DIR)/$(LAST_STAGE).def

.PHONY: all bench synth lanes place equiv early check-floorplan signoff ci ci-signoff design-bench xcheck FORCE

all: signoff

# Rewrite a hash file only when its inputs change in content, so that a
# touched but unchanged file rebuilds nothing
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Testbench
$(STAMPS)/bench.hash: FORCE
	$(call hash_inputs,$(RTL) $(BENCH) models/*.sv tests/bench/run_bench.sh,)

$(STAMPS)/bench.done: $(STAMPS)/bench.hash
	tests/bench/run_bench.sh
	@touch $@

bench: $(STAMPS)/bench.done

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(RTL) constraints/vardar_ddnp.sdc tools/synth.tcl tools/tools.mk,LANES=$(LANES) VT=$(SYNTH_VT))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@echo "synthesis: LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(LANES) $(SYNTH_THREADS) "$(SYNTH_VT)" $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.rpt

synth: $(SYNTH_NETLIST)

# Trial synthesis for one, two and three lanes
lanes:
	@for lanes in 1 2 3; do \
	  dir=build/synth/lanes$$lanes; mkdir -p $$dir; \
	  echo "synthesis: LANES=$$lanes in $$dir"; \
	  $(SYNTH_RUN) $$lanes $(SYNTH_THREADS) "$(SYNTH_VT)" $$dir $(RTL) > $$dir/synth.log 2>&1 || exit 1; \
	  grep -h -E "^(cells|area|worst slack)" $$dir/results.rpt; \
	done

# Layout through detailed placement
place: $(PLACED_DB)

# Equivalence of the last placed netlist with the RTL
EQ_DIR ?= build/equiv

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
	$(call hash_inputs,$(PLACED_DEF) constraints/vardar_ddnp.sdc $(CONFIG) signoff/vardar_ddnp.limits.toml design.json,)

$(STAMPS)/early.done: $(STAMPS)/early.hash
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) | tee build/early.log | tail -30
	@touch $@

early: $(STAMPS)/early.done

# Floorplan and scan targets
check-floorplan: check_floorplan

# Four-state reset check of the control outputs
xcheck:
	$(XCHECK_RUN)

# Sign-off checks that need only the sources
design-bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff/design_bench

# Coverage joins from RTL freeze on
CI_CHECKS := lock,design,bench,mutants,coverage

ci-signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/signoff/ci

# Continuous integration, each step timed
CI_STEPS := ci-signoff synth place equiv early check-floorplan check_floorplan_bad_case
ci: export LAST_STAGE = 5_scan_stitch

ci:
	@mkdir -p build/ci
	@: > build/ci/times.txt
	@for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "== ci: $$step FAILED"; exit 1; }; \
	  echo "$$step $$(( $$(date +%s) - start )) s" | tee -a build/ci/times.txt; \
	done
	@echo "== ci: passed"; cat build/ci/times.txt

# Every level to GDS, then sign-off and the project's own checks
SIGNOFF_STEPS := bench xcheck synth layout_final eco_test_cases equiv check-floorplan check-own
signoff: export LAST_STAGE = 10_eco

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== signoff: $$step FAILED"; exit 1; }; \
	done
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vardar_ddnp | tee build/signoff.log | tail -40

FORCE:

# Workload and commands at other lane counts, outside CI
.PHONY: bench-lanes
bench-lanes:
	tests/bench/run_lanes.sh
