# Timing by path class

# The top Makefile includes this file after eco/eco.mk. Each layout is timed on its own sign-off run's
# parasitics, one session for each mode and corner, two sessions at a time.
TIMING_CLASSES_DIR ?= build/timing_classes
TIMING_SESSIONS := func:SS func:FF shift:SS shift:FF
TIMING_THREADS := 4
timing_netlist_full = $(FLOW_DIR)/final/$(TOP).v
timing_netlist_eco = $(ECO_FINAL).v
timing_kit_eco = ECO_KIT_DIR=$(ECO_KIT_DIR)

# The sessions run in OpenROAD, whose timer is the one that the sign-off runs. The router's own timer
# applies an output budget from the early arrival at its reference pin, and gave port slacks up to 35 ps
# away from the sign-off's on the frozen layout.
TIMING_RUN = openroad -threads $(TIMING_THREADS) -no_splash -exit scripts/timing_classes.tcl

# Sessions run in a make of their own on the same top file
timing_make := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

.PHONY: timing-classes timing-session timing-classes-bad

# Time both layouts by class, prove the cross-check on a bad figure, then set the layouts side by side
timing-classes:
	@rm -rf $(TIMING_CLASSES_DIR)
	@mkdir -p $(TIMING_CLASSES_DIR)/full $(TIMING_CLASSES_DIR)/eco
	printf '%s\n' $(foreach layout,full eco,$(foreach session,$(TIMING_SESSIONS),$(layout):$(session))) | \
	  xargs -P 2 -I {} $(timing_make) timing-session TIMING_JOB={}
	$(timing_make) timing-classes-bad
	python3 scripts/timing_table.py --frozen $(TIMING_CLASSES_DIR)/full --eco $(TIMING_CLASSES_DIR)/eco \
	  -o $(TIMING_CLASSES_DIR)/table.rst
	@cat $(TIMING_CLASSES_DIR)/table.rst

# One session: TIMING_JOB is layout:mode:corner
timing_layout = $(word 1,$(subst :, ,$(TIMING_JOB)))
timing_mode = $(word 2,$(subst :, ,$(TIMING_JOB)))
timing_corner = $(word 3,$(subst :, ,$(TIMING_JOB)))
timing_log = $(TIMING_CLASSES_DIR)/$(timing_layout)/$(timing_mode)_$(timing_corner).log
timing-session:
	@echo "timing: $(timing_layout) layout in $(timing_mode) at $(timing_corner), log in $(timing_log)"
	@mkdir -p $(dir $(timing_log))
	@if ! TIMING_NETLIST=$(timing_netlist_$(timing_layout)) TIMING_SIGNOFF_DIR=$(SIGNOFF_OUT)/$(timing_layout) \
	  TIMING_MODE=$(timing_mode) TIMING_CORNER=$(timing_corner) TIMING_OUT=$(TIMING_CLASSES_DIR)/$(timing_layout) \
	  $(TIMING_FIGURES_OVERRIDE) $(timing_kit_$(timing_layout)) $(TIMING_RUN) > $(timing_log) 2>&1; then \
	  grep -E '^timing: (FAIL|.*failed)|^Error' $(timing_log) || tail -n 20 $(timing_log); exit 1; \
	fi
	@grep -E '^timing: (setup|hold) worst|^timing: .* hold buffers serve' $(timing_log) | \
	  sed 's/^timing: /timing: $(timing_layout) $(timing_mode) $(timing_corner): /'

# Shift the sign-off's setup figure of the frozen layout by 2 ps in a copy, and see the session reject it
timing-classes-bad:
	@mkdir -p $(TIMING_CLASSES_DIR)/bad
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['setup_slack_func_SS_ns'] += 0.002; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(SIGNOFF_OUT)/full/report.json $(TIMING_CLASSES_DIR)/bad/report.json
	! $(timing_make) timing-session TIMING_JOB=full:func:SS TIMING_CLASSES_DIR=$(TIMING_CLASSES_DIR)/bad \
	  TIMING_FIGURES_OVERRIDE=TIMING_FIGURES=$(TIMING_CLASSES_DIR)/bad/report.json
	grep -q '^timing: FAIL setup: the classes give' $(TIMING_CLASSES_DIR)/bad/full/func_SS.log
	@echo "timing: the cross-check rejected the shifted figure"
