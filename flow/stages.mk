# Layout stages

LAYOUT_DIR ?= build/$(GRADE)/layout
SYNTH_NETLIST ?= build/$(GRADE)/synth/vardar_ddnp.v
FLOW_SDC ?= constraints/flow.sdc
LAYOUT_SDC_INPUTS ?= constraints/vardar_ddnp.sdc constraints/grades.tcl constraints/flow.sdc

LAYOUT_STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 5b_spare_cells 6_detail_place
layout_helpers := flow/settings.tcl flow/outline.tcl flow/common.tcl

layout_inputs_1_floorplan := flow/floorplan.tcl $(layout_helpers) $(SYNTH_NETLIST)
layout_inputs_2_scan_swap := flow/scan_swap.tcl $(layout_helpers) $(LAYOUT_DIR)/1_floorplan.odb
layout_inputs_3_pdn := flow/pdn.tcl $(layout_helpers) $(LAYOUT_DIR)/2_scan_swap.odb
layout_inputs_4_global_place := flow/global_place.tcl $(layout_helpers) tools/tools.mk $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SDC_INPUTS)
layout_inputs_5_scan_stitch := flow/scan_stitch.tcl flow/scan_common.tcl $(layout_helpers) $(LAYOUT_DIR)/4_global_place.odb
layout_inputs_5b_spare_cells := flow/spare_cells.tcl $(layout_helpers) $(LAYOUT_DIR)/5_scan_stitch.odb
layout_inputs_6_detail_place := flow/detail_place.tcl $(layout_helpers) tools/tools.mk $(LAYOUT_DIR)/5b_spare_cells.odb $(LAYOUT_SDC_INPUTS)

# A stage reruns only when the content of one of its inputs changes: the digest file is rewritten only then
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $$(layout_inputs_$(1)) layout_force
	@mkdir -p $(LAYOUT_DIR)
	@sha256sum $$(layout_inputs_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@test -n "$$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "== layout stage $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	@( LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC="$(FLOW_SDC)" \
	   $$(PNR) flow/$(2).tcl; echo $$$$? > $(LAYOUT_DIR)/logs/$(1).status ) 2>&1 | tee $(LAYOUT_DIR)/logs/$(1).log
	@status=$$$$(cat $(LAYOUT_DIR)/logs/$(1).status); \
	 if [ "$$$$status" != 0 ]; then rm -f $$@; echo "layout stage $(1) failed"; exit 1; fi

$(2): $(LAYOUT_DIR)/$(1).odb
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$(subst $(firstword $(subst _, ,$(stage)))_,,$(stage)))))

# Floorplan and scan targets on the stitched placement
check_floorplan: $(LAYOUT_DIR)/5_scan_stitch.odb
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_scan_swap.def \
	  --placed $(LAYOUT_DIR)/5_scan_stitch.def --settings flow/settings.tcl

# Pictures of the layout in doc/, named by grade: the 900 MHz grade's without a suffix
PICTURE_SUFFIX_1ghz := _1ghz
PICTURE_SUFFIX := $(PICTURE_SUFFIX_$(GRADE))
PLACED_PICTURE := doc/layout_placed$(PICTURE_SUFFIX).png
ROUTED_PICTURE := doc/layout_routed$(PICTURE_SUFFIX).png

# Picture of the placed design
$(PLACED_PICTURE): $(LAYOUT_DIR)/6_detail_place.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/6_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

layout: $(LAYOUT_DIR)/6_detail_place.odb

layout_force:

.PHONY: layout layout_force check_floorplan floorplan scan_swap pdn global_place scan_stitch detail_place

# The floorplan check must reject a floorplan that breaks its rules
check_floorplan_bad_case:
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def --settings flow/settings.tcl; then \
	  echo "check_floorplan passed tests/cases/floorplan_bad.def"; exit 1; \
	else \
	  echo "check_floorplan rejected tests/cases/floorplan_bad.def as expected"; \
	fi

.PHONY: check_floorplan_bad_case

# Clock tree, routing and the final views
ROUTE_STAGES := 7_clock_tree 8_global_route 9_detail_route 10_eco
route_helpers := $(layout_helpers) flow/route_common.tcl scripts/clock_report.tcl tools/tools.mk
layout_inputs_7_clock_tree := flow/clock_tree.tcl flow/scan_common.tcl flow/scan_reorder.tcl $(route_helpers) $(LAYOUT_DIR)/6_detail_place.odb $(LAYOUT_SDC_INPUTS)
layout_inputs_8_global_route := flow/global_route.tcl $(route_helpers) $(LAYOUT_DIR)/7_clock_tree.odb $(LAYOUT_SDC_INPUTS)
layout_inputs_9_detail_route := flow/detail_route.tcl $(route_helpers) $(LAYOUT_DIR)/8_global_route.odb $(LAYOUT_SDC_INPUTS)
# A later ECO names its edits in ECO_EDITS, a Tcl file that the ECO stage sources on the routed database
export ECO_EDITS ?=
layout_inputs_10_eco := flow/eco.tcl flow/eco_common.tcl $(route_helpers) $(LAYOUT_DIR)/9_detail_route.odb $(LAYOUT_SDC_INPUTS) $(ECO_EDITS)

$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage),$(subst $(firstword $(subst _, ,$(stage)))_,,$(stage)))))

# Detailed routing also writes its extracted parasitics, and the ECO stage the final database, DEF, netlist and SPEF
$(LAYOUT_DIR)/9_detail_route.spef: $(LAYOUT_DIR)/9_detail_route.odb ; @:
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/10_eco.odb ; @:

# Merge the cell layouts into the routed DEF. The memories have no layout and stay empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

$(LAYOUT_DIR)/vardar_ddnp.gds.inputs: $(LAYOUT_DIR)/final.def scripts/merge_gds.py layout_force
	@sha256sum $(LAYOUT_DIR)/final.def scripts/merge_gds.py > $@.new
	@echo "$(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS) $(GDS_ALLOW_EMPTY)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Merge a DEF into a GDS: DEF, GDS, log
define merge_gds
klayout -zz -r scripts/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" -rd cell_gds_files="$(GDS_CELLS)" \
  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(3) 2>&1 \
  || { cat $(3); rm -f $(2); exit 1; }; \
cat $(3)
endef

$(LAYOUT_DIR)/vardar_ddnp.gds: $(LAYOUT_DIR)/vardar_ddnp.gds.inputs
	@echo "== GDS merge, log in $(LAYOUT_DIR)/logs/gds.log"
	@$(call merge_gds,$(LAYOUT_DIR)/final.def,$@,$(LAYOUT_DIR)/logs/gds.log)

gds: $(LAYOUT_DIR)/vardar_ddnp.gds

layout_final: $(LAYOUT_DIR)/vardar_ddnp.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef

# Picture of the routed design with a yellow ring at each spare group, cut to 64 colours to keep it small
$(ROUTED_PICTURE): $(LAYOUT_DIR)/final.def scripts/routed_picture.tcl scripts/spare_report.py scripts/spare_marks.py
	LAYOUT_DEF=$(LAYOUT_DIR)/final.def PICTURE=$(LAYOUT_DIR)/layout_routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/routed_picture.tcl
	python3 scripts/spare_report.py $(LAYOUT_DIR)/final.def --reach-limit $(SPARE_REACH_LIMIT) \
	  --json $(LAYOUT_DIR)/spares.json > $(LAYOUT_DIR)/logs/spares.log
	python3 scripts/spare_marks.py $(LAYOUT_DIR)/layout_routed_full.png $(LAYOUT_DIR)/spares.json \
	  -o $(LAYOUT_DIR)/layout_routed_marked.png
	magick $(LAYOUT_DIR)/layout_routed_marked.png -colors 64 PNG8:$@

routed_picture: $(ROUTED_PICTURE)

.PHONY: clock_tree global_route detail_route eco gds layout_final routed_picture

# The ECO stage must repair weakened paths, and fail where the repair may not touch them
ECO_TEST_DIR ?= build/$(GRADE)/eco_test
eco_test_case = mkdir -p $(ECO_TEST_DIR)/$(1)/logs && \
  cp $(LAYOUT_DIR)/9_detail_route.odb $(LAYOUT_DIR)/9_detail_route.spef $(ECO_TEST_DIR)/$(1)/ && \
  LAYOUT_DIR=$(ECO_TEST_DIR)/$(1) FLOW_SDC="$(FLOW_SDC)" ECO_EDITS=tests/cases/$(2) \
  $(PNR) flow/eco.tcl > $(ECO_TEST_DIR)/$(1)/logs/10_eco.log 2>&1

eco_test_cases: $(LAYOUT_DIR)/9_detail_route.odb
	@echo "== ECO stage on weakened paths, log in $(ECO_TEST_DIR)/repair/logs/10_eco.log"
	@$(call eco_test_case,repair,eco_weak_path.tcl) \
	  || { tail -20 $(ECO_TEST_DIR)/repair/logs/10_eco.log; echo "the ECO stage did not repair the weakened paths"; exit 1; }
	@sed -n '/^weakened/p;/^changes by class/,/^fanout/p' $(ECO_TEST_DIR)/repair/logs/10_eco.log
	@echo "== ECO stage on weakened paths held from repair, log in $(ECO_TEST_DIR)/held/logs/10_eco.log"
	@if $(call eco_test_case,held,eco_weak_path_held.tcl); then \
	  echo "the ECO stage passed with held violations"; exit 1; \
	fi
	@grep -E "^STAGE FAILED: .*(negative|violations are left)" $(ECO_TEST_DIR)/held/logs/10_eco.log \
	  || { tail -20 $(ECO_TEST_DIR)/held/logs/10_eco.log; echo "the ECO stage failed for another reason"; exit 1; }
	@echo "the ECO stage rejected the held violations as expected"

# The stage must stop when a mode is read without its case analysis on scan_en
eco_mode_case_test_case: $(LAYOUT_DIR)/9_detail_route.odb
	@echo "== ECO stage with scan_en free in the mode reads, log in $(ECO_TEST_DIR)/mode_case/logs/10_eco.log"
	@if $(call eco_test_case,mode_case,eco_mode_scan_en_free.tcl); then \
	  echo "the ECO stage passed mode reads that left scan_en free"; exit 1; \
	fi
	@grep -q "^held sdc_scan_en_free at 1" $(ECO_TEST_DIR)/mode_case/logs/10_eco.log \
	  || { tail -20 $(ECO_TEST_DIR)/mode_case/logs/10_eco.log; echo "the stage stopped before the edits"; exit 1; }
	@grep -E "^STAGE FAILED: func mode leaves scan_en at X, not 0" $(ECO_TEST_DIR)/mode_case/logs/10_eco.log \
	  || { tail -20 $(ECO_TEST_DIR)/mode_case/logs/10_eco.log; echo "the ECO stage failed for another reason"; exit 1; }
	@echo "the ECO stage rejected the mode read without case analysis as expected"

.PHONY: eco_test_cases eco_mode_case_test_case
