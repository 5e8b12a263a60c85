# Timing by path class

# The top Makefile includes this file after eco/eco.mk. Each layout is timed on its own sign-off run's
# parasitics, one session for each mode and corner, two sessions at a time.
TIMING_CLASSES_DIR ?= build/timing_classes
TIMING_SESSIONS := func:SS func:FF shift:SS shift:FF
TIMING_THREADS ?= 4
TIMING_NETLIST_FULL ?= $(FLOW_DIR)/final/$(TOP).v
TIMING_NETLIST_ECO ?= $(ECO_FINAL).v
TIMING_SIGNOFF_FULL ?= $(SIGNOFF_OUT)/full
TIMING_SIGNOFF_ECO ?= $(SIGNOFF_OUT)/eco
timing_netlist_full = $(TIMING_NETLIST_FULL)
timing_netlist_eco = $(TIMING_NETLIST_ECO)
timing_signoff_full = $(TIMING_SIGNOFF_FULL)
timing_signoff_eco = $(TIMING_SIGNOFF_ECO)
timing_kit_eco = ECO_KIT_DIR=$(ECO_KIT_DIR)

# An earlier run's results folder, with full/ and eco/, to set beside this run in the table
TIMING_BASELINE ?=
TIMING_BASELINE_NAME ?= release 1.0
TIMING_RUN_NAME ?= release 1.1

# The sessions run in OpenROAD, whose timer is the one that the sign-off runs. The router's own timer
# applies an output budget from the early arrival at its reference pin, and gave port slacks up to 35 ps
# away from the sign-off's on the frozen layout.
TIMING_RUN = openroad -threads $(TIMING_THREADS) -no_splash -exit scripts/timing_classes.tcl

# Sessions run in a make of their own on the same top file
timing_make := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

.PHONY: timing-classes timing-session timing-classes-table timing-classes-bad

# Time both layouts by class, prove the cross-checks on bad figures, then set the layouts side by side
timing-classes:
	@rm -rf $(TIMING_CLASSES_DIR)
	@mkdir -p $(TIMING_CLASSES_DIR)/full $(TIMING_CLASSES_DIR)/eco
	printf '%s\n' $(foreach layout,full eco,$(foreach session,$(TIMING_SESSIONS),$(layout):$(session))) | \
	  xargs -P 2 -I {} $(timing_make) timing-session TIMING_JOB={}
	$(timing_make) timing-classes-bad
	$(timing_make) timing-classes-table

# Count the cells of both layouts and write the table from the sessions' results
timing-classes-table:
	$(foreach layout,full eco,python3 scripts/timing_table.py --cells $(timing_netlist_$(layout)) \
	  -o $(TIMING_CLASSES_DIR)/$(layout)/cells.tsv &&) true
	python3 scripts/timing_table.py --frozen $(TIMING_CLASSES_DIR)/full --eco $(TIMING_CLASSES_DIR)/eco \
	  $(if $(TIMING_BASELINE),--baseline $(TIMING_BASELINE) --baseline-name '$(TIMING_BASELINE_NAME)' \
	  --name '$(TIMING_RUN_NAME)') -o $(TIMING_CLASSES_DIR)/table.rst
	@cat $(TIMING_CLASSES_DIR)/table.rst

# One session: TIMING_JOB is layout:mode:corner
timing_layout = $(word 1,$(subst :, ,$(TIMING_JOB)))
timing_mode = $(word 2,$(subst :, ,$(TIMING_JOB)))
timing_corner = $(word 3,$(subst :, ,$(TIMING_JOB)))
timing_log = $(TIMING_CLASSES_DIR)/$(timing_layout)/$(timing_mode)_$(timing_corner).log
timing-session:
	@echo "timing: $(timing_layout) layout in $(timing_mode) at $(timing_corner), log in $(timing_log)"
	@mkdir -p $(dir $(timing_log))
	@if ! TIMING_NETLIST=$(timing_netlist_$(timing_layout)) TIMING_SIGNOFF_DIR=$(timing_signoff_$(timing_layout)) \
	  TIMING_MODE=$(timing_mode) TIMING_CORNER=$(timing_corner) TIMING_OUT=$(TIMING_CLASSES_DIR)/$(timing_layout) \
	  $(TIMING_FIGURES_OVERRIDE) $(timing_kit_$(timing_layout)) $(TIMING_RUN) > $(timing_log) 2>&1; then \
	  grep -E '^timing: (FAIL|.*failed)|^Error' $(timing_log) || tail -n 20 $(timing_log); exit 1; \
	fi
	@grep -E '^timing: (setup|hold) worst|^timing: .* hold buffers serve|^timing: .* scan input$$' $(timing_log) | \
	  sed 's/^timing: /timing: $(timing_layout) $(timing_mode) $(timing_corner): /'

# Shift the sign-off's setup figure of the frozen layout by 2 ps in a copy, and see the session reject it.
# Then pair the ECO layout's DEF with an ECO report that counts one cell more, and see the count reject it.
timing_bad_dir = $(TIMING_CLASSES_DIR)/bad
timing_bad_eco = $(timing_bad_dir)/eco/$(notdir $(basename $(TIMING_NETLIST_ECO)))
timing-classes-bad:
	@mkdir -p $(timing_bad_dir)/eco
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['setup_slack_func_SS_ns'] += 0.002; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(TIMING_SIGNOFF_FULL)/report.json $(timing_bad_dir)/report.json
	! $(timing_make) timing-session TIMING_JOB=full:func:SS TIMING_CLASSES_DIR=$(timing_bad_dir) \
	  TIMING_FIGURES_OVERRIDE=TIMING_FIGURES=$(timing_bad_dir)/report.json
	grep -q '^timing: FAIL setup: the classes give' $(timing_bad_dir)/full/func_SS.log
	@echo "timing: the cross-check rejected the shifted figure"
	ln -sf $(abspath $(basename $(TIMING_NETLIST_ECO)).def) $(timing_bad_eco).def
	awk '/^cells now/ { $$NF = $$NF + 1 } { print }' $(basename $(TIMING_NETLIST_ECO)).eco.rpt > $(timing_bad_eco).eco.rpt
	! python3 scripts/timing_table.py --cells $(timing_bad_eco).v -o $(timing_bad_dir)/eco/cells.tsv \
	  2> $(timing_bad_dir)/eco/cells.log
	grep -q 'counts [0-9]* cells now, but .* holds [0-9]*$$' $(timing_bad_dir)/eco/cells.log
	@echo "timing: the cell count rejected the ECO report of another run"
