# 1.125 GHz speed grade

# The top Makefile includes this file last. The grade's own flow runs in a make of its own with GRADE=fast;
# these targets build it, write its views and run the own scripts on its final layout.
FAST_CONFIG := signoff/pincer_cpr_fast.toml
FAST_FLOW_DIR := build/flow_fast
FAST_FINAL := $(FAST_FLOW_DIR)/final/$(TOP)
FAST_HANDOFF_DIR := build/handoff_fast
FAST_SIGNOFF = $(SIGNOFF_OUT)/fast
FAST_SESSION_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) SESSION_CONSTRAINTS=constraints/fast FLOW_GRADE_SETTINGS=flow/settings_fast.tcl
# The specification's ceiling on the standard cells at the floorplan, 54% of the core less the keep-out
# less the register files
FAST_MAX_CELL_AREA := 6798
FAST_BAD_DIR := build/fast_bad
# Layout whose macro places the grade keeps; CI, which routes nothing, gives the released floorplan
FAST_MACRO_REFERENCE ?= $(FLOW_DIR)/final/$(TOP).def
grade_make := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory GRADE=fast

.PHONY: fast fast-handoff fast-scripts fast-scripts-bad fast-checks fast-equiv

# Build the grade to GDS with its pictures and views
fast: eco-kit
	$(grade_make) flow-gds flow-routed-picture flow-readme-picture handoff

fast-handoff: fast

# Every testbench run at the grade's clock period, in a build folder of its own
.PHONY: fast-bench
fast-bench:
	$(MAKE) --no-print-directory bench BENCH_PERIOD=+period_ns=$$(python3 -c 'import json; \
	  print(json.load(open("design_fast.json"))["clocks"][0]["period_ns"])') BENCH_DIR=build/tb_fast

# The grade's chain of equivalence steps, from the RTL to its routed netlist
fast-equiv: eco-kit
	$(grade_make) equiv-chain

# Own scripts on the grade's final layout, after its sign-off run in $(FAST_SIGNOFF)
# Each runs before the target fails, so that one report shows every fault.
fast-scripts:
	status=0; \
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --max-cell-area $(FAST_MAX_CELL_AREA) \
	  --floorplan $(FAST_FLOW_DIR)/2_floorplan.def --placed $(FAST_FINAL).def || status=1; \
	for stage in 2_floorplan 3_place 4_repair 5_detail 6_cts 7_route final/$(TOP); do \
	  python3 eco/check_eco.py --banned $(ECO_KIT_DIR)/banned_cells.txt --frozen $(FAST_MACRO_REFERENCE) \
	    $(FAST_FLOW_DIR)/$$stage.def | grep -E 'banned instances|macros where|PASS|FAIL' || status=1; \
	done; \
	python3 scripts/check_slvt.py $(FAST_FINAL).def || status=1; \
	python3 scripts/check_latency.py $(FAST_SIGNOFF)/report.json || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FAST_FINAL).v SCAN_DIR=build/scan_fast || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# Views, register file window and abstract of the grade
fast-checks: release-1-0-views
	status=0; \
	$(FAST_SESSION_ENV) $(HANDOFF_CHECK) $(FAST_HANDOFF_DIR) --name "1.125 GHz" --signoff $(FAST_SIGNOFF) \
	  --kit $(ECO_KIT_DIR) --work $(HANDOFF_CHECK_DIR)/fast || status=1; \
	$(FAST_SESSION_ENV) $(MACRO_WINDOW_CHECK) --netlist $(FAST_FINAL).v --signoff-dir $(FAST_SIGNOFF) \
	  --eco-kit $(ECO_KIT_DIR) --out $(MACRO_WINDOW_DIR)/fast || status=1; \
	$(COMPARE_ABSTRACT) --reference-commit $(RELEASE_1_0_COMMIT) $(RELEASE_1_0_DIR)/build/handoff/$(TOP).lef \
	  $(FAST_HANDOFF_DIR)/$(TOP).lef || status=1; \
	exit $$status

# The area ceiling must refuse a floorplan whose buffers and inverters are all the largest buffer, and the banned-cell
# check a placement that holds the SLVT full adder
fast-scripts-bad:
	@rm -rf $(FAST_BAD_DIR) && mkdir -p $(FAST_BAD_DIR)
	sed -E 's/ (BUFx[0-9]+f?|INVx[0-9]+)_ASAP7_75t_(L|R|SL) / BUFx16f_ASAP7_75t_\2 /' $(FAST_FLOW_DIR)/2_floorplan.def \
	  > $(FAST_BAD_DIR)/2_floorplan.def
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl --max-cell-area $(FAST_MAX_CELL_AREA) \
	  --floorplan $(FAST_BAD_DIR)/2_floorplan.def --placed $(FAST_FLOW_DIR)/5_detail.def > $(FAST_BAD_DIR)/area.log
	grep 'FAIL the standard cells take .* over the ceiling of $(FAST_MAX_CELL_AREA)' $(FAST_BAD_DIR)/area.log
	sed -E '0,/ FAx1_ASAP7_75t_(L|R) /s// FAx1_ASAP7_75t_SL /' $(FAST_FLOW_DIR)/5_detail.def > $(FAST_BAD_DIR)/5_detail.def
	! python3 eco/check_eco.py --banned $(ECO_KIT_DIR)/banned_cells.txt --frozen $(FAST_MACRO_REFERENCE) \
	  $(FAST_BAD_DIR)/5_detail.def > $(FAST_BAD_DIR)/banned.log
	grep 'check_eco: 1 banned instances' $(FAST_BAD_DIR)/banned.log
	@echo "fast-scripts-bad: the area ceiling and the banned-cell check refused their bad inputs"

# The grade's checks for every landing: synthesis and placement on the updated kit, the area ceiling, no
# banned cell, equivalence of the placed netlist with the RTL, the early sign-off run and the testbench at the
# grade's period
.PHONY: ci-fast
ci-fast: eco-kit flow-floorplan
	$(grade_make) flow-detail flow-equiv
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --max-cell-area $(FAST_MAX_CELL_AREA) \
	  --floorplan $(FAST_FLOW_DIR)/2_floorplan.def --placed $(FAST_FLOW_DIR)/5_detail.def
	for stage in 2_floorplan 3_place 4_repair 5_detail; do \
	  python3 eco/check_eco.py --banned $(ECO_KIT_DIR)/banned_cells.txt --frozen $(FLOW_DIR)/2_floorplan.def \
	    $(FAST_FLOW_DIR)/$$stage.def | grep -E 'banned instances|macros where|PASS|FAIL' || exit 1; \
	done
	$(MAKE) --no-print-directory fast-scripts-bad FAST_MACRO_REFERENCE=$(FLOW_DIR)/2_floorplan.def
	$(MAKE) --no-print-directory fast-bench
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) --early $(FAST_FLOW_DIR)/5_detail.def --out $(SIGNOFF_OUT)/fast_early

# Time the grade by path class on its sign-off run's parasitics, beside release 1.1's ECO layout from the
# folder of an earlier make timing-classes
FAST_CLASSES_DIR ?= build/timing_classes_fast
FAST_CLASSES_BASELINE ?= $(TIMING_CLASSES_DIR)/eco
timing_netlist_fast = $(FAST_FINAL).v
timing_signoff_fast = $(FAST_SIGNOFF)
timing_kit_fast = $(FAST_SESSION_ENV)

.PHONY: fast-timing-classes
fast-timing-classes:
	@rm -rf $(FAST_CLASSES_DIR) && mkdir -p $(FAST_CLASSES_DIR)/fast
	printf '%s\n' $(foreach session,$(TIMING_SESSIONS),fast:$(session)) | \
	  xargs -P 2 -I {} $(timing_make) timing-session TIMING_JOB={} TIMING_CLASSES_DIR=$(FAST_CLASSES_DIR)
	python3 scripts/timing_table.py --cells $(FAST_FINAL).v -o $(FAST_CLASSES_DIR)/fast/cells.tsv
	python3 scripts/timing_table.py --frozen $(FAST_CLASSES_BASELINE) --eco $(FAST_CLASSES_DIR)/fast \
	  --names "Release 1.1, ECO" "1.125 GHz grade" -o $(FAST_CLASSES_DIR)/table.rst
	@cat $(FAST_CLASSES_DIR)/table.rst
