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
