# Flow stages through detailed placement

# The top Makefile includes this file and tools/flow.mk, which names the tools and their options.
TOP ?= pincer_cpr
FLOW_DIR ?= build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_COMMON := flow/kit.tcl flow/settings.tcl constraints/func.sdc
PLACED_PICTURE ?= $(FLOW_DIR)/placed.png

# Run a stage only when the content of its inputs has changed
# Each stage keeps the SHA-256 of its inputs in a stamp; the stamp of the stage before is one of them, and
# it holds the sum of that stage's DEF, so an unchanged result stops the rerun there.
# $(1): stage, $(2): inputs, $(3): command, $(4): result whose sum goes into the stamp
define by_content
	@mkdir -p $(FLOW_DIR)/logs
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_DIR)/$(1).sha256 ] && [ -f $(4) ] && [ "$$(head -1 $(FLOW_DIR)/$(1).sha256)" = "$$sum" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1), log in $(FLOW_DIR)/logs/$(1).log"; \
	  rm -f $(FLOW_DIR)/$(1).sha256; \
	  if ! ($(3)) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 40 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) failed"; exit 1; \
	  fi; \
	  grep '^flow:' $(FLOW_DIR)/logs/$(1).log || true; \
	  { echo $$sum; sha256sum < $(4) | cut -d' ' -f1; } > $(FLOW_DIR)/$(1).sha256; \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-repair flow-detail flow-picture FORCE
FORCE:

flow-synth: $(FLOW_DIR)/synth.sha256
$(FLOW_DIR)/synth.sha256: tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES) FORCE
	$(call by_content,synth,$(filter-out FORCE,$^),$(SYNTH_RUN) $(FLOW_DIR)/synth constraints/func.sdc $(SYNTH_HELPER_DIR) $(RTL_FILES),$(FLOW_DIR)/synth/$(TOP).v)

$(FLOW_DIR)/1_synth.sha256: $(FLOW_DIR)/synth.sha256 flow/1_handoff.tcl $(FLOW_COMMON) FORCE
	$(call by_content,1_synth,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) flow/1_handoff.tcl,$(FLOW_DIR)/1_synth.def)

flow-floorplan: $(FLOW_DIR)/2_floorplan.sha256
$(FLOW_DIR)/2_floorplan.sha256: $(FLOW_DIR)/1_synth.sha256 flow/2_floorplan.tcl $(FLOW_COMMON) FORCE
	$(call by_content,2_floorplan,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) flow/2_floorplan.tcl,$(FLOW_DIR)/2_floorplan.def)

flow-place: $(FLOW_DIR)/3_place.sha256
$(FLOW_DIR)/3_place.sha256: $(FLOW_DIR)/2_floorplan.sha256 flow/3_place.tcl $(FLOW_COMMON) FORCE
	$(call by_content,3_place,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) flow/3_place.tcl,$(FLOW_DIR)/3_place.def)

flow-repair: $(FLOW_DIR)/4_repair.sha256
$(FLOW_DIR)/4_repair.sha256: $(FLOW_DIR)/3_place.sha256 flow/4_repair.tcl $(FLOW_COMMON) FORCE
	$(call by_content,4_repair,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) flow/4_repair.tcl,$(FLOW_DIR)/4_repair.def)

flow-detail: $(FLOW_DIR)/5_detail.sha256
$(FLOW_DIR)/5_detail.sha256: $(FLOW_DIR)/4_repair.sha256 flow/5_detail.tcl $(FLOW_COMMON) FORCE
	$(call by_content,5_detail,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) flow/5_detail.tcl,$(FLOW_DIR)/5_detail.def)

# Check the floorplan and the placement against the floorplan targets
.PHONY: flow-check
flow-check: $(FLOW_DIR)/5_detail.sha256
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FLOW_DIR)/5_detail.def

# Draw the placed layout, then keep 16 colours so that the picture stays small
flow-picture: $(FLOW_DIR)/5_detail.sha256
	PICTURE_DEF=$(FLOW_DIR)/5_detail.def PICTURE_PNG=$(FLOW_DIR)/placed_full.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	python3 scripts/png_palette.py $(FLOW_DIR)/placed_full.png $(PLACED_PICTURE)
