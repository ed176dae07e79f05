# Failing setup paths of a speed grade

# A placed database is timed with placement estimates and ideal clocks, a
# routed one with the parasitics in GRADE_PATHS_SPEF and propagated clocks.
# The timer can't read the router's database, so an .odb is read through the
# DEF that every stage writes beside it.
GRADE_PATHS_DB ?= $(LAYOUT_DIR)/6_detail_place.odb
GRADE_PATHS_SPEF ?=
GRADE_PATHS_THREADS := 4
GRADE_PATHS_NAME ?= $(GRADE)_$(basename $(notdir $(GRADE_PATHS_DB)))
GRADE_PATHS_ROOT := build/grade_paths
GRADE_PATHS_DIR := $(GRADE_PATHS_ROOT)/$(GRADE_PATHS_NAME)
grade_paths_timer = openroad -no_init -no_splash -threads $(GRADE_PATHS_THREADS) -exit
grade_paths_def = $(patsubst %.odb,%.def,$(GRADE_PATHS_DB))

.PHONY: grade-paths grade-paths-bad-case

grade-paths:
	@test -f "$(grade_paths_def)" || { echo "no DEF $(grade_paths_def): set GRADE_PATHS_DB"; exit 1; }
	@test -z "$(GRADE_PATHS_SPEF)" -o -f "$(GRADE_PATHS_SPEF)" || { echo "no parasitics $(GRADE_PATHS_SPEF)"; exit 1; }
	@mkdir -p $(GRADE_PATHS_DIR)
	@rm -f $(addprefix $(GRADE_PATHS_DIR)/,summary.rpt paths.rpt near.rpt worst.rpt classes.rpt ends.tsv)
	@echo "== grade paths: timing $(GRADE_PATHS_DB) at grade $(GRADE), log in $(GRADE_PATHS_DIR)/timing.log"
	@set -o pipefail; GRADE=$(GRADE) LAYOUT_DIR=$(GRADE_PATHS_DIR) GRADE_PATHS_THREADS=$(GRADE_PATHS_THREADS) \
	  GRADE_PATHS_DEF=$(grade_paths_def) GRADE_PATHS_SPEF=$(GRADE_PATHS_SPEF) GRADE_PATHS_OUT=$(GRADE_PATHS_DIR) \
	  $(grade_paths_timer) scripts/grade_paths.tcl 2>&1 | tee $(GRADE_PATHS_DIR)/timing.log \
	  | grep --line-buffered -E '^(== |worst setup slack|STAGE FAILED|Error)'
	python3 scripts/grade_paths.py --summary $(GRADE_PATHS_DIR)/summary.rpt --paths $(GRADE_PATHS_DIR)/paths.rpt \
	  --near $(GRADE_PATHS_DIR)/near.rpt \
	  --classes $(GRADE_PATHS_DIR)/classes.rpt --ends $(GRADE_PATHS_DIR)/ends.tsv

# The classifier must stop on a path report with a line it cannot read, and on a missing one
grade_paths_bad := tests/cases/grade_paths_unreadable

grade-paths-bad-case:
	@mkdir -p $(GRADE_PATHS_ROOT)/bad
	@if python3 scripts/grade_paths.py --summary $(grade_paths_bad)/summary.rpt --paths $(grade_paths_bad)/paths.rpt \
	    --near $(grade_paths_bad)/near.rpt > $(GRADE_PATHS_ROOT)/bad/unreadable.log 2>&1; then \
	  cat $(GRADE_PATHS_ROOT)/bad/unreadable.log; echo "grade_paths.py passed $(grade_paths_bad)"; exit 1; \
	elif ! grep "GRADE PATHS FAIL .*cannot read line" $(GRADE_PATHS_ROOT)/bad/unreadable.log; then \
	  cat $(GRADE_PATHS_ROOT)/bad/unreadable.log; echo "grade_paths.py failed on $(grade_paths_bad), but not on the unreadable line"; exit 1; \
	fi
	@if python3 scripts/grade_paths.py --summary $(grade_paths_bad)/summary.rpt --paths $(GRADE_PATHS_ROOT)/bad/no_such.rpt \
	    --near $(grade_paths_bad)/near.rpt > $(GRADE_PATHS_ROOT)/bad/missing.log 2>&1; then \
	  cat $(GRADE_PATHS_ROOT)/bad/missing.log; echo "grade_paths.py passed a missing path report"; exit 1; \
	elif ! grep "GRADE PATHS FAIL cannot read the path report" $(GRADE_PATHS_ROOT)/bad/missing.log; then \
	  cat $(GRADE_PATHS_ROOT)/bad/missing.log; echo "grade_paths.py failed on a missing report, but not for that"; exit 1; \
	fi
	@echo "grade_paths.py rejected both bad inputs as expected"
