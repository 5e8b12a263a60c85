# Pincer-CPR build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/flow.mk
include tools/sim.mk
include tools/scan.mk
include flow/flow.mk
include eco/eco.mk
include tools/equiv.mk
include scripts/handoff_check.mk
include scripts/timing_classes.mk
include scripts/abstract_check.mk
include scripts/macro_window.mk
include scripts/grade_study.mk
include scripts/grade.mk

SIGNOFF_CONFIG := signoff/pincer_cpr.toml
SIGNOFF_OUT := build/signoff_runs
SIGNOFF_CORES ?= 8
# --release for a release, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all bench ci ci-function ci-flow ci-equiv ci-early ci-checks signoff

# Build the frozen layout, the kit-update ECO and the 1.125 GHz grade, with their pictures and hand-off views
all: flow-gds flow-picture flow-routed-picture flow-readme-picture handoff eco eco-handoff fast

# Run the testbench in both simulators
bench: bench-verilator bench-sim

# Checks for every landing
ci: ci-function ci-flow ci-equiv ci-early ci-checks ci-fast
	@echo "ci: every check passed"

# Run the function checks of the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-flow: flow-detail flow-check

# The RTL to the placed netlist, that to the clock tree netlist (the last that CI's flow writes), and the
# clock tree step's bad input
ci-equiv:
	@rm -f $(EQUIV_TABLE)
	$(MAKE) --no-print-directory flow-equiv
	$(MAKE) --no-print-directory equiv-cts
	$(MAKE) --no-print-directory equiv-cts-bad
	cat $(EQUIV_TABLE) $(EQUIV_BAD_DIR)/equiv.txt

# Judge constraints and taps on the placed design
ci-early: flow-detail
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/5_detail.def --out $(SIGNOFF_OUT)/early

CHAINS_BAD_DIR ?= build/chains_bad

# Damage a copy of the placed chains and see the floorplan check refuse it for the expected reason
# $(1): fault, $(2): the check's message
define chains_bad
	python3 tests/cases/chains_bad/break_chains.py --settings flow/settings.tcl --fault $(1) \
	  $(FLOW_DIR)/5_detail.def $(CHAINS_BAD_DIR)/$(1).def
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW_DIR)/2_floorplan.def \
	  --placed $(CHAINS_BAD_DIR)/$(1).def > $(CHAINS_BAD_DIR)/$(1).log
	grep 'FAIL $(2)' $(CHAINS_BAD_DIR)/$(1).log
endef

# Own checks, each also run on a bad input that it must reject
# The bad RTL for the four-state check drops the clear of the flag that gates out_valid.
ci-checks: ci-function flow-detail flow-cts
	python3 scripts/check_slvt.py $(FLOW_DIR)/5_detail.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FLOW_DIR)/6_cts.def
	python3 scripts/check_latency.py $(SIGNOFF_OUT)/function/report.json
	! python3 scripts/check_latency.py $(SIGNOFF_OUT)/function/report.json --word-delay 37 > /dev/null
	! python3 scripts/check_slvt.py tests/cases/slvt_bad.def > /dev/null
	$(MAKE) scan-shift NETLIST=$(FLOW_DIR)/6_cts.v
	$(MAKE) xcheck
	rm -rf build/xcheck_bad && mkdir -p build/xcheck_bad/rtl && cp rtl/*.sv build/xcheck_bad/rtl/
	sed -i "/word_valid <= 1'b0;/d" build/xcheck_bad/rtl/cpr_input.sv
	! $(MAKE) xcheck XCHECK_RTL=build/xcheck_bad/rtl XCHECK_DIR=build/xcheck_bad > /dev/null 2>&1
	! $(MAKE) scan-shift-bad SCAN_BREAK=enable NETLIST=$(FLOW_DIR)/6_cts.v > /dev/null 2>&1
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/floorplan_bad/bad.def --placed tests/cases/floorplan_bad/bad.def > /dev/null
	rm -rf $(CHAINS_BAD_DIR) && mkdir -p $(CHAINS_BAD_DIR)
	$(call chains_bad,balance,the core chain lengths differ by 2 flops)
	$(call chains_bad,cut,chain 0 is broken after)
	$(call chains_bad,fork,chain 0 forks after)
	$(call chains_bad,loop,[0-9]* scan flops form loops off the chains)
	$(call chains_bad,clock,chain 0 mixes clocks)
	$(call chains_bad,synchronizer,chain [0-9]* ends on .* the first stage of a synchronizer)
	rm -f $(CHAINS_BAD_DIR)/*.def
	@echo "checks: own checks passed and rejected their bad inputs"

# Rebuild to GDS, the ECO, the 1.125 GHz grade and the hand-off views, then run the three whole sign-offs,
# the own scripts, the hand-off check, the register files' clock window and the abstract against release 1.0
# The own scripts run even when a sign-off fails, and the target fails if any did.
signoff: flow-gds handoff eco eco-handoff fast
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	signoff run signoff/pincer_cpr_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(MAKE) signoff-eco-scripts || status=1; \
	$(MAKE) equiv-chain || status=1; \
	$(MAKE) equiv-cts-bad || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(FAST_SIGNOFF) || status=1; \
	$(MAKE) fast-scripts || status=1; \
	$(MAKE) fast-scripts-bad || status=1; \
	$(MAKE) fast-equiv || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) handoff-check-bad || status=1; \
	$(MAKE) macro-window || status=1; \
	$(MAKE) macro-window-bad || status=1; \
	$(MAKE) abstract-compare || status=1; \
	$(MAKE) abstract-compare-bad || status=1; \
	exit $$status

.PHONY: signoff-eco-scripts
signoff-eco-scripts: eco-check
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(ECO_FINAL).def
	python3 scripts/check_latency.py $(SIGNOFF_OUT)/eco/report.json
	$(MAKE) scan-shift NETLIST=$(ECO_FINAL).v SCAN_DIR=build/scan_eco
	@echo "signoff-eco-scripts: every own script passed on the ECO layout"

.PHONY: signoff-scripts
signoff-scripts:
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FLOW_DIR)/final/pincer_cpr.def
	python3 scripts/check_slvt.py $(FLOW_DIR)/final/pincer_cpr.def
	python3 scripts/check_latency.py $(SIGNOFF_OUT)/full/report.json
	$(MAKE) scan-shift NETLIST=$(FLOW_DIR)/final/pincer_cpr.v
	$(MAKE) xcheck
	@echo "signoff-scripts: every own script passed"
