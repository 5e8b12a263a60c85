# Kit update ECO

# The top Makefile includes this file after tools/flow.mk and flow/flow.mk.
ECO_KIT_DIR ?= build/kit_eco
ECO_DIR ?= build/flow_eco
ECO_FINAL = $(ECO_DIR)/final/$(TOP)_eco
ECO_HANDOFF_DIR ?= build/handoff_eco

.PHONY: eco-kit eco eco-handoff eco-check equiv-eco

# Derive the updated kit from the installed one
eco-kit: $(ECO_KIT_DIR)/banned_cells.txt
$(ECO_KIT_DIR)/banned_cells.txt: eco/kit_update.py
	python3 eco/kit_update.py --out $(ECO_KIT_DIR)

# The other files of the updated kit come with its list of banned cells
$(addprefix $(ECO_KIT_DIR)/,asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules): $(ECO_KIT_DIR)/banned_cells.txt ;

# Apply the ECO to the frozen final database, which the flow rebuilds first when its inputs changed
# Like the flow's stages, the ECO and its GDS rerun only when the content of their inputs changed.
eco: $(ECO_DIR)/gds.sha256
$(ECO_DIR)/9_eco.sha256: $(FLOW_DIR)/8_finish.sha256 $(ECO_KIT_DIR)/banned_cells.txt flow/9_eco.tcl flow/updated_kit.tcl \
  $(FLOW_COMMON) FORCE
	$(call by_content,9_eco,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) ECO_KIT_DIR=$(ECO_KIT_DIR) \
	  $(PNR_RUN) flow/9_eco.tcl,$(ECO_FINAL).def,$(ECO_DIR))
	@cat $(ECO_FINAL).eco.rpt

$(ECO_DIR)/gds.sha256: $(ECO_DIR)/9_eco.sha256 flow/gds_merge.py FORCE
	$(call by_content,gds,$(filter-out FORCE,$^),klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_FINAL).def \
	  -rd gds=$(ECO_FINAL).gds -rd top=$(TOP),$(ECO_FINAL).gds,$(ECO_DIR))

# Views of the ECO database for chip integration
eco-handoff: $(ECO_DIR)/gds.sha256
	$(call write_handoff,$(ECO_FINAL).odb,$(ECO_FINAL).gds,$(ECO_FINAL).v,$(ECO_HANDOFF_DIR),$(ECO_DIR)/logs,$(ECO_KIT_DIR))

ECO_BAD_DIR ?= build/eco_bad

# No banned instance, macros in their frozen places, and the changed share
# The check must also reject the frozen layout, which holds banned instances, and a copy of the ECO layout with
# one BUFx2 made SLVT, the smallest drive of the BUF cell.
eco-check: $(ECO_DIR)/9_eco.sha256
	python3 eco/check_eco.py --banned $(ECO_KIT_DIR)/banned_cells.txt --frozen $(FLOW_DIR)/final/$(TOP).def $(ECO_FINAL).def
	python3 scripts/check_slvt.py $(ECO_FINAL).def
	! python3 eco/check_eco.py --banned $(ECO_KIT_DIR)/banned_cells.txt --frozen $(FLOW_DIR)/final/$(TOP).def \
	  $(FLOW_DIR)/final/$(TOP).def > /dev/null
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	python3 tests/cases/eco_bad/swap_master.py --cell BUFx2 --to BUFx2_ASAP7_75t_SL $(ECO_FINAL).def \
	  $(ECO_BAD_DIR)/bufx2_slvt.def
	! python3 eco/check_eco.py --banned $(ECO_KIT_DIR)/banned_cells.txt --frozen $(FLOW_DIR)/final/$(TOP).def \
	  $(ECO_BAD_DIR)/bufx2_slvt.def > $(ECO_BAD_DIR)/bufx2_slvt.log
	grep 'check_eco: 1 banned instances' $(ECO_BAD_DIR)/bufx2_slvt.log
	grep 'check_eco: .* BUFx2_ASAP7_75t_SL' $(ECO_BAD_DIR)/bufx2_slvt.log
	rm -f $(ECO_BAD_DIR)/bufx2_slvt.def
	@echo "eco-check: the ECO layout passed, and the frozen layout and the ECO layout with a BUFx2 made SLVT were rejected"

# Equivalence of the ECO netlist with the frozen routed netlist, the last step of the ECO layout's chain
equiv-eco: $(ECO_DIR)/9_eco.sha256
	$(call equiv_step,$(ECO_DIR)/equiv_eco,$(FLOW_DIR)/final/$(TOP).v,$(ECO_FINAL).v)
