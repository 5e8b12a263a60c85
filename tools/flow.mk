# Synthesis, layout and equivalence tools

TOP ?= pincer_cpr
FLOW_DIR ?= build/flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
FLOW_THREADS ?= 8

# Synthesis: output folder, constraints, helper folder, then the sources
SYNTH_RUN = SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synth.tcl
SYNTH_HELPER_DIR := /opt/signoff

# The 1.125 GHz grade's synthesis: LVT logic beside RVT and SLVT, since the updated kit bans the SLVT full
# adder and others whose LVT twins are the next fastest, and high effort, which met the estimate at 0.888 ns
# within the area ceiling where medium effort did not
GRADE_SYNTH_OPTIONS := SYNTH_LOGIC_VTS="LVT RVT SLVT" SYNTH_BUILD_OPTIONS="-effort high"

# Layout: one script a stage, stopping at the first error
PNR_RUN = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit

# Equivalence of the placed netlist with the RTL
# The job runs in the real build folder with its inputs one folder below, as the checker refuses links.
# Scan outputs are not in the RTL's function, so they leave both sides; scan_en is held low.
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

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
	cd $$(realpath $(FLOW_DIR)/equiv) && $(EQUIV_TOOL) --config job.yaml
