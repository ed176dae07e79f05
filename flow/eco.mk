# Functional ECOs on a routed start layout

# Start layout: the routed layout of the release that ECO_START_COMMIT names,
# which the current sources and scripts rebuild in the grade's own folder.
# eco-start-check rebuilds it from the release commit itself, in a folder of
# its own, and compares the two. It names release 2.3, whose layouts the
# next ECO edits; set it to another release commit to start from that.
ECO_START_COMMIT ?= 2fc4b00
ECO_START_LAYOUT := $(LAYOUT_DIR)
ECO_START_SYNTH := $(SYNTH_NETLIST)
ECO_RELEASE := build/eco_start/$(GRADE)
ECO_RELEASE_LAYOUT := $(ECO_RELEASE)/build/$(GRADE)/layout
ECO_RELEASE_SYNTH := $(ECO_RELEASE)/build/$(GRADE)/synth/vardar_ddnp.v

# ECO name, its folder of patches (ECO=NAME takes eco/NAME/*.patch) and build folders
ECO ?=
ECO_PATCH_DIR ?= eco/$(ECO)
ECO_ROOT ?= build/eco/$(ECO)
ECO_PATCHES ?= $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_BUILD := $(ECO_ROOT)/$(GRADE)
ECO_STAMPS := $(ECO_BUILD)/stamps
# Each grade patches a copy of its own, so that both grades can run at once
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/vardar_ddnp.v
ECO_EDITS_FILE := $(ECO_BUILD)/edits/edits.tcl
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_SOURCES := rtl model models tb tests/bench tests/model design.json
ECO_SOURCE_FILES = $(shell find $(ECO_SOURCES) -type f | sort)
eco_rtl = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

.PHONY: eco-start eco-start-commit eco-start-check eco-source eco-synth eco-edits eco-layout eco-equiv eco-scan eco_functional_test_case

# Start layout from the frozen sources
eco-start:
	$(MAKE) --no-print-directory ECO= LAST_STAGE=10_eco layout_final

eco-start-commit:
	@test -n "$(ECO_START_COMMIT)" || { echo "ECO START FAIL: set ECO_START_COMMIT to the release commit of the start layout"; exit 1; }
	@git rev-parse --verify -q $(ECO_START_COMMIT)^{commit} > /dev/null \
	  || { echo "ECO START FAIL: no commit $(ECO_START_COMMIT)"; exit 1; }

# The same layout from the release commit, built once
$(ECO_RELEASE_LAYOUT)/vardar_ddnp.gds:
	@echo "== layout of release commit $(ECO_START_COMMIT) in $(ECO_RELEASE)"
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_RELEASE)
	$(MAKE) -C $(ECO_RELEASE) --no-print-directory GRADE=$(GRADE) layout_final

# The start must be the release's synthesized netlist and routed layout byte for byte
eco-start-check: eco-start-commit eco-start $(ECO_RELEASE_LAYOUT)/vardar_ddnp.gds
	@for pair in "$(ECO_START_SYNTH) $(ECO_RELEASE_SYNTH)" \
	    "$(ECO_START_LAYOUT)/9_detail_route.def $(ECO_RELEASE_LAYOUT)/9_detail_route.def" \
	    "$(ECO_START_LAYOUT)/final.def $(ECO_RELEASE_LAYOUT)/final.def"; do \
	  set -- $$pair; \
	  if cmp -s $$1 $$2; then echo "same: $$1 and $$2, sha256 $$(sha256sum < $$1 | cut -c1-16)"; \
	  else echo "ECO START FAIL: $$1 differs from $$2 of commit $(ECO_START_COMMIT)"; exit 1; fi; \
	done

# Patched copy of the sources
$(ECO_STAMPS)/source.hash: FORCE
	$(call hash_inputs,$(ECO_SOURCE_FILES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.hash
	@test -n "$(ECO)" || { echo "name the ECO, such as ECO=NAME with its patches in eco/NAME"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "no patch for ECO $(ECO) in $(ECO_PATCH_DIR)"; exit 1; }
	@echo "== sources of ECO $(ECO) in $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Design description of the grade, with the sources in the copy
$(ECO_DESIGN): $(ECO_STAMPS)/source.done constraints/grades.tcl scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --grade $(GRADE) --design $(ECO_SRC)/design.json --sources $(ECO_SRC) -o $@

eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL
$(ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/source.done FORCE
	$(call hash_inputs,$(eco_rtl) constraints/vardar_ddnp.sdc constraints/grades.tcl $(SYNTH_SCRIPTS) tools/tools.mk,GRADE=$(GRADE) LANES=$(LANES) VT=$(SYNTH_VT))

$(ECO_SYNTH): $(ECO_STAMPS)/synth.hash
	@echo "== synthesis of ECO $(ECO), log in $(ECO_SYNTH_DIR)/synth.log"
	@mkdir -p $(ECO_SYNTH_DIR)
	GRADE=$(SYNTH_GRADE) $(SYNTH_RUN) $(LANES) $(SYNTH_THREADS) "$(SYNTH_VT)" $(ECO_SYNTH_DIR) $(eco_rtl) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.rpt

eco-synth: $(ECO_DESIGN) $(ECO_SYNTH)

# Edits: the new netlist's changed cones copied into the routed start database
ECO_EDITS_DIR := $(ECO_BUILD)/edits
ECO_START_NETLIST := $(ECO_EDITS_DIR)/9_detail_route.v

$(ECO_STAMPS)/edits.hash: $(ECO_SYNTH) eco-start FORCE
	$(call hash_inputs,$(ECO_START_SYNTH) $(ECO_SYNTH) $(ECO_START_LAYOUT)/9_detail_route.def \
	  scripts/eco_patch.py scripts/netlist_graph.py scripts/scan_chains.py,)

$(ECO_EDITS_FILE): $(ECO_STAMPS)/edits.hash
	@mkdir -p $(ECO_EDITS_DIR)
	@echo "== edits of ECO $(ECO), log in $(ECO_EDITS_DIR)/edits.log"
	NETLIST_DB=$(ECO_START_LAYOUT)/9_detail_route.odb NETLIST_OUT=$(ECO_START_NETLIST) $(PNR_NETLIST_RUN) \
	  > $(ECO_EDITS_DIR)/write_netlist.log 2>&1 || { tail -5 $(ECO_EDITS_DIR)/write_netlist.log; exit 1; }
	python3 scripts/eco_patch.py --old $(ECO_START_SYNTH) --new $(ECO_SYNTH) --layout $(ECO_START_NETLIST) \
	  --def $(ECO_START_LAYOUT)/9_detail_route.def --removed $(ECO_EDITS_DIR)/removed.txt -o $@.new \
	  > $(ECO_EDITS_DIR)/edits.log 2>&1 || { tail -20 $(ECO_EDITS_DIR)/edits.log; exit 1; }
	@grep -E "^(endpoints|cells added|cells removed|registers|clock gates|start nets|swept)" $(ECO_EDITS_DIR)/edits.log
	mv $@.new $@

eco-edits: $(ECO_EDITS_FILE)

# The edits must not depend on the run: the generator runs twice more, in
# processes started with the string hash seeds 1 and 2, and both must write the
# edits and the removed list of eco-edits byte for byte. ECO_REPEAT_PATCH names
# another generator for the two runs, such as an older one, to see the check fail.
ECO_REPEAT_PATCH ?= scripts/eco_patch.py
ECO_REPEAT_DIR := $(ECO_EDITS_DIR)/repeat

eco-edits-repeat: $(ECO_EDITS_FILE)
	@rm -rf $(ECO_REPEAT_DIR)
	@mkdir -p $(ECO_REPEAT_DIR)
	@echo "== edits of ECO $(ECO) twice more by $(ECO_REPEAT_PATCH), hash seeds 1 and 2, logs in $(ECO_REPEAT_DIR)"
	@pids=""; for seed in 1 2; do \
	  PYTHONHASHSEED=$$seed PYTHONPATH=scripts python3 $(ECO_REPEAT_PATCH) --old $(ECO_START_SYNTH) --new $(ECO_SYNTH) \
	    --layout $(ECO_START_NETLIST) --def $(ECO_START_LAYOUT)/9_detail_route.def \
	    --removed $(ECO_REPEAT_DIR)/removed_$$seed.txt -o $(ECO_REPEAT_DIR)/edits_$$seed.tcl \
	    > $(ECO_REPEAT_DIR)/edits_$$seed.log 2>&1 & pids="$$pids $$!"; \
	 done; \
	 status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	 [ $$status = 0 ] || { tail -5 $(ECO_REPEAT_DIR)/edits_*.log; echo "ECO EDITS REPEAT FAIL: a run failed"; exit 1; }
	@for seed in 1 2; do \
	  for pair in "$(ECO_EDITS_FILE) $(ECO_REPEAT_DIR)/edits_$$seed.tcl" \
	      "$(ECO_EDITS_DIR)/removed.txt $(ECO_REPEAT_DIR)/removed_$$seed.txt"; do \
	    set -- $$pair; \
	    cmp -s $$1 $$2 || { echo "ECO EDITS REPEAT FAIL: $$2 differs from $$1"; exit 1; }; \
	  done; \
	done
	@echo "the edits of ECO $(ECO) repeat byte for byte: $$(wc -l < $(ECO_EDITS_FILE)) lines, sha256 $$(sha256sum < $(ECO_EDITS_FILE) | cut -c1-16)"

# Bad case: the generator of commit db60e56 left the string hash seed free, so
# its runs differ, and the check must fail on it
ECO_REPEAT_BAD_COMMIT := db60e56
ECO_REPEAT_BAD_PATCH := $(ECO_EDITS_DIR)/eco_patch_$(ECO_REPEAT_BAD_COMMIT).py

eco-edits-repeat-bad-case: $(ECO_EDITS_FILE)
	git show $(ECO_REPEAT_BAD_COMMIT):scripts/eco_patch.py > $(ECO_REPEAT_BAD_PATCH)
	@if $(MAKE) --no-print-directory eco-edits-repeat ECO_REPEAT_PATCH=$(ECO_REPEAT_BAD_PATCH) \
	    > $(ECO_EDITS_DIR)/repeat_bad_case.log 2>&1; then \
	  cat $(ECO_EDITS_DIR)/repeat_bad_case.log; echo "eco-edits-repeat passed the generator of $(ECO_REPEAT_BAD_COMMIT)"; exit 1; \
	fi
	@grep "ECO EDITS REPEAT FAIL" $(ECO_EDITS_DIR)/repeat_bad_case.log \
	  || { cat $(ECO_EDITS_DIR)/repeat_bad_case.log; echo "eco-edits-repeat failed, but not on the edits"; exit 1; }
	@echo "eco-edits-repeat rejected the generator of $(ECO_REPEAT_BAD_COMMIT), whose hash seed was free"

.PHONY: eco-edits-repeat eco-edits-repeat-bad-case

# Run an ECO stage on the database copied into its layout folder: layout folder,
# stage script, edits, log name, stage name, the first line of the log's summary.
# Prints the edits, the router's count and the summary; a failed stage removes
# the target and prints its failure.
define run_eco_stage
@echo "== $(5) of $(ECO), log in $(1)/logs/$(4).log"
@start=$$(date +%s); \
 ( LAYOUT_DIR=$(1) FLOW_SDC="$(FLOW_SDC)" ECO_EDITS=$(3) $(PNR) $(2); \
   echo $$? > $(1)/logs/$(4).status ) > $(1)/logs/$(4).log 2>&1; \
 echo "$(5): $$(( $$(date +%s) - start )) s" | tee $(1)/logs/$(4).time
@sed -n '/^ECO edits:/p;/^router violations/p;/^$(6)/,$$p' $(1)/logs/$(4).log
@if [ "$$(cat $(1)/logs/$(4).status)" != 0 ]; then \
   rm -f $@; grep "^STAGE FAILED" $(1)/logs/$(4).log; echo "$(5) of $(ECO) failed"; exit 1; \
 fi
endef

# ECO stage on a copy of the start's routed database, then the GDS
ECO_LAYOUT_INPUTS = $(ECO_EDITS_FILE) flow/eco.tcl flow/eco_common.tcl $(route_helpers) $(LAYOUT_SDC_INPUTS) \
  $(ECO_START_LAYOUT)/9_detail_route.odb $(ECO_START_LAYOUT)/9_detail_route.spef

$(ECO_STAMPS)/layout.hash: $(ECO_EDITS_FILE) FORCE
	$(call hash_inputs,$(ECO_LAYOUT_INPUTS),)

$(ECO_LAYOUT)/final.def: $(ECO_STAMPS)/layout.hash
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)/logs
	cp $(ECO_START_LAYOUT)/9_detail_route.odb $(ECO_START_LAYOUT)/9_detail_route.spef $(ECO_LAYOUT)/
	$(call run_eco_stage,$(ECO_LAYOUT),flow/eco.tcl,$(ECO_EDITS_FILE),10_eco,ECO stage,changes by class)

$(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.def ; @:

$(ECO_LAYOUT)/vardar_ddnp.gds: $(ECO_LAYOUT)/final.def scripts/merge_gds.py
	@echo "== GDS merge, log in $(ECO_LAYOUT)/logs/gds.log"
	@$(call merge_gds,$(ECO_LAYOUT)/final.def,$@,$(ECO_LAYOUT)/logs/gds.log)

eco-layout: $(ECO_LAYOUT)/vardar_ddnp.gds

# Equivalence of the routed ECO netlist with the patched RTL's netlist
ECO_EQ_DIR := $(ECO_BUILD)/equiv

$(ECO_STAMPS)/equiv.hash: $(ECO_LAYOUT)/final.def FORCE
	$(call hash_inputs,$(ECO_LAYOUT)/final.v $(ECO_SYNTH) $(EQUIV_SCRIPTS),)

$(ECO_STAMPS)/equiv.done: $(ECO_STAMPS)/equiv.hash
	$(EQUIV_NETLIST_RUN) $(ECO_SYNTH) $(ECO_LAYOUT)/final.v $(ECO_EQ_DIR)
	@touch $@

eco-equiv: $(ECO_STAMPS)/equiv.done

# Scan chains of the ECO layout, described and shifted by the project's own scan check
eco-scan: check-scan-shift

# The whole chain on a trial patch, which must add, change and remove logic
ECO_TRIAL_ROOT ?= $(BUILD)/eco_trial
ECO_TRIAL_PATCH ?= tests/cases/eco_trial.patch

eco_functional_test_case:
	$(MAKE) --no-print-directory ECO=trial ECO_ROOT=$(ECO_TRIAL_ROOT) ECO_PATCHES=$(ECO_TRIAL_PATCH) \
	  eco-synth eco-edits eco-layout eco-equiv eco-scan
	@log=$(ECO_TRIAL_ROOT)/$(GRADE)/edits/edits.log; \
	 grep -qE "^registers changed: [1-9][0-9]*, added: [1-9]" $$log \
	   || { echo "the trial patch changed or added no register"; exit 1; }; \
	 grep -qE "^cells removed: [1-9]" $$log || { echo "the trial patch removed no cell"; exit 1; }
	@echo "the ECO chain applied the trial patch to the $(GRADE) layout"

# Frozen table of the ECO's sign-off configuration. It is committed beside the
# configuration, so the check fails when the layout's change list has moved on.
ECO_FROZEN_NAME_900mhz := vardar_ddnp_$(ECO)_frozen
ECO_FROZEN_NAME_1ghz := vardar_ddnp_1ghz_$(ECO)_frozen
ECO_FROZEN := signoff/$(ECO_FROZEN_NAME_$(GRADE)).toml
ECO_FROZEN_BUILT := $(ECO_BUILD)/$(ECO_FROZEN_NAME_$(GRADE)).toml

$(ECO_FROZEN_BUILT): $(ECO_LAYOUT)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --changes $(ECO_LAYOUT)/reports/eco_changes.txt \
	  --start $(ECO_START_LAYOUT)/final.def --eco $(ECO) -o $@

eco-frozen: $(ECO_FROZEN_BUILT)
	cp $(ECO_FROZEN_BUILT) $(ECO_FROZEN)

eco-frozen-check: $(ECO_FROZEN_BUILT)
	@cmp -s $(ECO_FROZEN_BUILT) $(ECO_FROZEN) \
	  || { echo "ECO FROZEN FAIL $(ECO_FROZEN) differs from $(ECO_FROZEN_BUILT): run make eco-frozen and commit it"; exit 1; }
	@echo "$(ECO_FROZEN) matches the ECO stage's change list"

.PHONY: eco-frozen eco-frozen-check

# Picture of the ECO on the routed layout: added cells red, removed ones blue
ECO_PICTURE := doc/layout_eco_$(ECO)$(PICTURE_SUFFIX).png

$(ECO_PICTURE): $(ECO_LAYOUT)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(ECO_START_LAYOUT)/final.def --eco $(ECO_LAYOUT)/final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	  -o $(ECO_LAYOUT)/eco_picture.ppm
	magick $(ECO_LAYOUT)/eco_picture.ppm -colors 64 PNG8:$@

eco_picture: $(ECO_PICTURE)

.PHONY: eco_picture

# The whole flow from the ECO's RTL, so that the next full build is known to
# close too: every stage from the floorplan on the ECO's netlist, then
# sign-off's timing and electrical checks on that layout
ECO_FULL_LAYOUT := $(ECO_BUILD)/full

eco-full-flow: $(ECO_SYNTH)
	$(MAKE) --no-print-directory ECO= LAYOUT_DIR=$(ECO_FULL_LAYOUT) SYNTH_NETLIST=$(ECO_SYNTH) LAST_STAGE=10_eco layout_final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(ECO_FULL_LAYOUT) --only slack,electrical \
	  --out $(ECO_BUILD)/signoff/full | tee $(ECO_BUILD)/full_signoff.log | tail -20

.PHONY: eco-full-flow

# The table's writer must stop on a change list with a line it cannot read
eco-frozen-bad-case:
	@mkdir -p $(ECO_BUILD)
	@if python3 scripts/eco_frozen.py --changes tests/cases/eco_changes_unreadable.txt --start start.def \
	    --eco bad -o $(ECO_BUILD)/frozen_bad.toml > $(ECO_BUILD)/frozen_bad.log 2>&1; then \
	  cat $(ECO_BUILD)/frozen_bad.log; echo "eco_frozen.py passed tests/cases/eco_changes_unreadable.txt"; exit 1; \
	elif ! grep "ECO FROZEN FAIL .*cannot read 'swapped" $(ECO_BUILD)/frozen_bad.log; then \
	  cat $(ECO_BUILD)/frozen_bad.log; echo "eco_frozen.py failed, but not on the unreadable line"; exit 1; \
	fi
	@echo "eco_frozen.py rejected tests/cases/eco_changes_unreadable.txt as expected"

.PHONY: eco-frozen-bad-case
