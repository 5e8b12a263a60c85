# Hand-off check

# The top Makefile includes this file after tools/flow.mk, flow/flow.mk and eco/eco.mk.
HANDOFF_CHECK_DIR ?= build/handoff_check
INTEGRATION_PAGE ?= doc/integration.rst
PYTHON_EXE ?= python3
# The timing sessions run in OpenROAD, whose timer is the one that the sign-off runs. The layout tool's
# own timer counts an output budget from the early arrival at its reference pin, and gave output slacks
# 35 to 50 ps away from the sign-off's.
HANDOFF_TIMER = openroad -threads $(FLOW_THREADS) -no_splash -exit
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --timer "$(HANDOFF_TIMER)" --integration $(INTEGRATION_PAGE)

.PHONY: handoff-check handoff-check-bad

# Check both sets, each against its own sign-off run and kit
# Both run before the target fails, so that one report shows every fault.
handoff-check:
	status=0; \
	$(HANDOFF_CHECK) $(HANDOFF_DIR) --name frozen --signoff $(SIGNOFF_OUT)/full \
	  --work $(HANDOFF_CHECK_DIR)/frozen || status=1; \
	$(HANDOFF_CHECK) $(ECO_HANDOFF_DIR) --name ECO --signoff $(SIGNOFF_OUT)/eco --kit $(ECO_KIT_DIR) \
	  --work $(HANDOFF_CHECK_DIR)/eco || status=1; \
	exit $$status

# Copy the frozen set, with a new manifest after the change
# $(1): folder of the bad set, $(2): file to replace
define bad_set
	rm -rf $(1) && mkdir -p $(1)
	cp -l $(HANDOFF_DIR)/* $(1)/ 2>/dev/null || cp $(HANDOFF_DIR)/* $(1)/
	rm $(1)/MANIFEST $(1)/$(2)
endef

# Refuse an abstract without hsel, and a model written from the unedited constraints
# The second model has the port drivers in it, which the model writer ignores, and ideal clocks, so it
# carries no insertion delay.
handoff-check-bad:
	$(call bad_set,$(HANDOFF_CHECK_DIR)/bad_pin,$(TOP).lef)
	sed '/^  PIN hsel$$/,/^  END hsel$$/d' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CHECK_DIR)/bad_pin/$(TOP).lef
	python3 scripts/handoff_manifest.py $(HANDOFF_CHECK_DIR)/bad_pin --kit "ASAP7 as installed" $(KIT_FILES) > /dev/null
	! $(HANDOFF_CHECK) $(HANDOFF_CHECK_DIR)/bad_pin --name frozen --signoff $(SIGNOFF_OUT)/full \
	  --work $(HANDOFF_CHECK_DIR)/bad_pin_run > $(HANDOFF_CHECK_DIR)/bad_pin.log 2>&1
	grep 'FAIL pins: hsel is in the netlist but not in the abstract' $(HANDOFF_CHECK_DIR)/bad_pin.log
	$(call bad_set,$(HANDOFF_CHECK_DIR)/bad_model,$(TOP)_SS.lib)
	RAW_MODEL_DB=$(FLOW_DIR)/final/$(TOP).odb RAW_MODEL_LIB=$(HANDOFF_CHECK_DIR)/bad_model/$(TOP)_SS.lib \
	  $(PNR_RUN) scripts/handoff_raw_model.tcl > $(HANDOFF_CHECK_DIR)/raw_model.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK_DIR)/raw_model.log; exit 1; }
	python3 scripts/handoff_manifest.py $(HANDOFF_CHECK_DIR)/bad_model --kit "ASAP7 as installed" $(KIT_FILES) > /dev/null
	! $(HANDOFF_CHECK) $(HANDOFF_CHECK_DIR)/bad_model --name frozen --signoff $(SIGNOFF_OUT)/full \
	  --work $(HANDOFF_CHECK_DIR)/bad_model_run > $(HANDOFF_CHECK_DIR)/bad_model.log 2>&1
	grep 'FAIL timing: .* setup at SS: .* bits more than' $(HANDOFF_CHECK_DIR)/bad_model.log
	@echo "handoff-check-bad: the check refused both bad sets for the expected reasons"
