# Equivalence checks of the flow's netlists

# The top Makefile includes this file after flow/flow.mk, so that FLOW_DIR names the grade's build folder
# when the prerequisites below are read.

# Equivalence of the placed netlist with the RTL
# The job runs in the real build folder with its inputs one folder below, as the checker refuses links.
# Scan outputs are not in the RTL's function, so they leave both sides; scan_en is held low.
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
# Each step's line of counts is appended to the chain's table
EQUIV_TABLE ?= $(FLOW_DIR)/equiv_chain.txt

# Run the checker in $(1), keep its exit code, and count the compare points of step $(2)
# $(3): empty, or --expect-difference for a bad input
define equiv_run
	cd $$(realpath $(1)) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	python3 tools/equiv_summary.py $(1) --step "$(2)" --table $(EQUIV_TABLE) $(3)
endef

.PHONY: flow-equiv
flow-equiv: $(FLOW_DIR)/5_detail.sha256
	@echo "equiv: proving $(FLOW_DIR)/5_detail.v against the RTL"
	@rm -rf $(FLOW_DIR)/equiv
	@mkdir -p $(FLOW_DIR)/equiv/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(FLOW_DIR)/equiv/in/ref.findings -o $(FLOW_DIR)/equiv/in/ref.v $(RTL_FILES)
	python3 tools/drop_port.py $(FLOW_DIR)/5_detail.v $(FLOW_DIR)/equiv/in/net.v scan_out
	cp -r $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equiv/in/stages
	python3 tools/equiv_job.py $(FLOW_DIR)/equiv/job.yaml $(TOP) $(EQUIV_BUDGET_S) $(FLOW_THREADS) $(EQUIV_LIBS)
	$(call equiv_run,$(FLOW_DIR)/equiv,RTL to $(FLOW_DIR)/5_detail.v)

# Equivalence of one netlist of the flow with the one before it, registers paired one to one by name
# $(1): folder, $(2): earlier netlist, $(3): later netlist, $(4): empty or --expect-difference
define equiv_step
	@echo "equiv: proving $(3) against $(2)"
	@rm -rf $(1) && mkdir -p $(1)/in
	python3 tools/drop_port.py $(2) $(1)/in/golden.v scan_out
	python3 tools/drop_port.py $(3) $(1)/in/candidate.v scan_out
	python3 tools/equiv_job.py --netlists $(1)/job.yaml $(TOP) $(EQUIV_BUDGET_S) $(FLOW_THREADS) $(EQUIV_LIBS)
	$(call equiv_run,$(1),$(2) to $(3),$(4))
endef

.PHONY: equiv-cts equiv-route equiv-cts-bad
# The placed netlist against the clock tree netlist, whose scan chains are reordered
equiv-cts: $(FLOW_DIR)/6_cts.sha256
	$(call equiv_step,$(FLOW_DIR)/equiv_cts,$(FLOW_DIR)/5_detail.v,$(FLOW_DIR)/6_cts.v)

# The clock tree netlist against the routed netlist
equiv-route: $(FLOW_DIR)/8_finish.sha256
	$(call equiv_step,$(FLOW_DIR)/equiv_route,$(FLOW_DIR)/6_cts.v,$(FLOW_DIR)/final/$(TOP).v)

# The clock tree step must refuse a copy of the clock tree netlist in which a scan restitch moved the input of
# a buffer or inverter that the function shares with scan_out, the fault of the grade's first layout
EQUIV_BAD_DIR ?= build/equiv_bad
equiv-cts-bad: EQUIV_TABLE = $(EQUIV_BAD_DIR)/equiv.txt
equiv-cts-bad: $(FLOW_DIR)/6_cts.sha256
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)
	python3 tests/cases/equiv_bad/restitch_fault.py $(FLOW_DIR)/6_cts.v $(EQUIV_BAD_DIR)/6_cts_restitch_fault.v
	$(call equiv_step,$(EQUIV_BAD_DIR)/step,$(FLOW_DIR)/5_detail.v,$(EQUIV_BAD_DIR)/6_cts_restitch_fault.v,\
	  --expect-difference --expect-suspect "$$(cat $(EQUIV_BAD_DIR)/6_cts_restitch_fault.v.cell)")
	! python3 tools/equiv_summary.py $(EQUIV_BAD_DIR)/step --step "the same step judged as a good one" > /dev/null
