# Flow stages

# The top Makefile includes this file and tools/flow.mk, which names the tools and their options.
TOP ?= pincer_cpr
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Speed grade: empty for the released 1.0625 GHz grade, fast for the 1.125 GHz grade
# The grade is built from synthesis on the updated kit, with its own constraints, settings and build folder;
# the released grade's stages keep their inputs.
GRADE ?=
ECO_KIT_DIR ?= build/kit_eco
ifeq ($(GRADE),fast)
FLOW_DIR := build/flow_fast
CONSTRAINTS_DIR := constraints/fast
GRADE_SETTINGS := flow/settings_fast.tcl
GRADE_KIT_FILES := flow/updated_kit.tcl \
  $(addprefix $(ECO_KIT_DIR)/,banned_cells.txt asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules)
GRADE_SYNTH_ENV := SYNTH_KIT_DIR=$(ECO_KIT_DIR) $(GRADE_SYNTH_OPTIONS)
GRADE_SYNTH_INPUTS := $(GRADE_KIT_FILES) tools/flow.mk
GRADE_ENV := FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) ECO_KIT_DIR=$(ECO_KIT_DIR)
GRADE_KIT_DIR := $(ECO_KIT_DIR)
HANDOFF_DIR := build/handoff_fast
# The grade places its pins as the released grade's floorplan does, which a make of that grade brings up to date
RELEASED_FLOORPLAN := build/flow/2_floorplan.def
GRADE_KIT_FILES += $(RELEASED_FLOORPLAN)
else ifeq ($(GRADE),)
FLOW_DIR ?= build/flow
CONSTRAINTS_DIR := constraints
else
$(error GRADE is empty or fast, not $(GRADE))
endif
FLOW_COMMON := flow/kit.tcl flow/settings.tcl $(CONSTRAINTS_DIR)/func.sdc $(GRADE_SETTINGS) $(GRADE_KIT_FILES)

ifeq ($(GRADE),fast)
$(RELEASED_FLOORPLAN): FORCE
	@$(MAKE) --no-print-directory GRADE= flow-floorplan
endif
PLACED_PICTURE ?= $(FLOW_DIR)/placed.png

# Run a stage only when the content of its inputs has changed
# Each stage keeps the SHA-256 of its inputs in a stamp; the stamp of the stage before is one of them, and
# it holds the sum of that stage's DEF, so an unchanged result stops the rerun there.
# $(1): stage, $(2): inputs, $(3): command, $(4): result whose sum goes into the stamp,
# $(5): folder of the stamp and the log, the flow's build folder if empty
define by_content
	@mkdir -p $(or $(5),$(FLOW_DIR))/logs
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(or $(5),$(FLOW_DIR))/$(1).sha256 ] && [ -f $(4) ] && [ "$$(head -1 $(or $(5),$(FLOW_DIR))/$(1).sha256)" = "$$sum" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1), log in $(or $(5),$(FLOW_DIR))/logs/$(1).log"; \
	  rm -f $(or $(5),$(FLOW_DIR))/$(1).sha256; \
	  if ! ($(3)) > $(or $(5),$(FLOW_DIR))/logs/$(1).log 2>&1; then \
	    tail -n 40 $(or $(5),$(FLOW_DIR))/logs/$(1).log; echo "flow: $(1) failed"; exit 1; \
	  fi; \
	  grep '^flow:' $(or $(5),$(FLOW_DIR))/logs/$(1).log || true; \
	  { echo $$sum; sha256sum < $(4) | cut -d' ' -f1; } > $(or $(5),$(FLOW_DIR))/$(1).sha256; \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-repair flow-detail flow-cts flow-route flow-finish \
  flow-gds flow-picture flow-routed-picture FORCE
FORCE:

flow-synth: $(FLOW_DIR)/synth.sha256
$(FLOW_DIR)/synth.sha256: tools/synth.tcl $(CONSTRAINTS_DIR)/func.sdc design.json $(RTL_FILES) $(GRADE_SYNTH_INPUTS) FORCE
	$(call by_content,synth,$(filter-out FORCE,$^),$(GRADE_SYNTH_ENV) $(SYNTH_RUN) $(FLOW_DIR)/synth $(CONSTRAINTS_DIR)/func.sdc $(SYNTH_HELPER_DIR) $(RTL_FILES),$(FLOW_DIR)/synth/$(TOP).v)

$(FLOW_DIR)/1_synth.sha256: $(FLOW_DIR)/synth.sha256 flow/1_handoff.tcl $(FLOW_COMMON) FORCE
	$(call by_content,1_synth,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/1_handoff.tcl,$(FLOW_DIR)/1_synth.def)

flow-floorplan: $(FLOW_DIR)/2_floorplan.sha256
$(FLOW_DIR)/2_floorplan.sha256: $(FLOW_DIR)/1_synth.sha256 flow/2_floorplan.tcl $(FLOW_COMMON) FORCE
	$(call by_content,2_floorplan,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/2_floorplan.tcl,$(FLOW_DIR)/2_floorplan.def)

flow-place: $(FLOW_DIR)/3_place.sha256
$(FLOW_DIR)/3_place.sha256: $(FLOW_DIR)/2_floorplan.sha256 flow/3_place.tcl $(FLOW_COMMON) FORCE
	$(call by_content,3_place,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/3_place.tcl,$(FLOW_DIR)/3_place.def)

flow-repair: $(FLOW_DIR)/4_repair.sha256
$(FLOW_DIR)/4_repair.sha256: $(FLOW_DIR)/3_place.sha256 flow/4_repair.tcl $(FLOW_COMMON) FORCE
	$(call by_content,4_repair,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/4_repair.tcl,$(FLOW_DIR)/4_repair.def)

flow-detail: $(FLOW_DIR)/5_detail.sha256
$(FLOW_DIR)/5_detail.sha256: $(FLOW_DIR)/4_repair.sha256 flow/5_detail.tcl $(FLOW_COMMON) FORCE
	$(call by_content,5_detail,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/5_detail.tcl,$(FLOW_DIR)/5_detail.def)

flow-cts: $(FLOW_DIR)/6_cts.sha256
$(FLOW_DIR)/6_cts.sha256: $(FLOW_DIR)/5_detail.sha256 flow/6_cts.tcl flow/scan_order.tcl flow/scan_order.py $(FLOW_COMMON) FORCE
	$(call by_content,6_cts,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/6_cts.tcl,$(FLOW_DIR)/6_cts.def)

flow-route: $(FLOW_DIR)/7_route.sha256
$(FLOW_DIR)/7_route.sha256: $(FLOW_DIR)/6_cts.sha256 flow/7_route.tcl $(FLOW_COMMON) FORCE
	$(call by_content,7_route,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/7_route.tcl,$(FLOW_DIR)/7_route.def)

flow-finish: $(FLOW_DIR)/8_finish.sha256
$(FLOW_DIR)/8_finish.sha256: $(FLOW_DIR)/7_route.sha256 flow/8_finish.tcl $(FLOW_COMMON) FORCE
	$(call by_content,8_finish,$(filter-out FORCE,$^),FLOW_DIR=$(FLOW_DIR) $(GRADE_ENV) $(PNR_RUN) flow/8_finish.tcl,$(FLOW_DIR)/final/$(TOP).def)

# Merge the cell layouts into the final DEF; the register file has no layout and stays empty
flow-gds: $(FLOW_DIR)/gds.sha256
$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/8_finish.sha256 flow/gds_merge.py FORCE
	$(call by_content,gds,$(filter-out FORCE,$^),klayout -zz -r flow/gds_merge.py \
	  -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd gds=$(FLOW_DIR)/final/$(TOP).gds -rd top=$(TOP),$(FLOW_DIR)/final/$(TOP).gds)

# Prove each netlist that the flow writes equal to the one before it: the RTL to the placed netlist, the
# placed to the clock tree netlist, that to the routed netlist and, for the released grade, the routed
# netlist to the ECO netlist. Every step runs; the target fails if any did, after printing the table.
.PHONY: equiv-chain
equiv-chain:
	@rm -f $(EQUIV_TABLE)
	status=0; \
	for step in flow-equiv equiv-cts equiv-route $(if $(GRADE),,equiv-eco); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	echo "equiv: chain of $(FLOW_DIR)"; cat $(EQUIV_TABLE); exit $$status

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

# Draw the routed layout
ROUTED_PICTURE ?= $(FLOW_DIR)/routed.png
flow-routed-picture: $(FLOW_DIR)/8_finish.sha256
	PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(FLOW_DIR)/routed_full.png PICTURE_RESOLUTION=0.2 PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	python3 scripts/png_palette.py $(FLOW_DIR)/routed_full.png $(ROUTED_PICTURE)

# Draw the README picture: macros, placement, keep-out and pins, without supply or signal wires
README_PICTURE ?= $(FLOW_DIR)/readme.png
.PHONY: flow-readme-picture
flow-readme-picture: $(FLOW_DIR)/8_finish.sha256
	rm -f $(FLOW_DIR)/readme_full.png
	PICTURE_DEF=$(FLOW_DIR)/final/$(TOP).def PICTURE_PNG=$(FLOW_DIR)/readme_full.png PICTURE_VIEW=floorplan PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/readme_picture.log 2>&1
	python3 scripts/png_palette.py $(FLOW_DIR)/readme_full.png $(README_PICTURE)

# Views for chip integration
# Each timing model and each mode's constraints are written in a session of their own, and a manifest
# lists every file with its size and SHA-256, the commit and the kit.
HANDOFF_DIR ?= build/handoff
HANDOFF_SESSIONS := abstract:slow model:slow model:typical model:fast func:slow shift:slow
KIT_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# $(1): database, $(2): GDS, $(3): netlist, $(4): folder, $(5): log folder, $(6): updated kit or empty
define write_handoff
	@rm -rf $(4)
	@mkdir -p $(4) $(5)
	cp $(2) $(4)/$(TOP).gds
	cp $(3) $(4)/$(TOP).v
	@for session in $(HANDOFF_SESSIONS); do \
	  view=$${session%%:*}; corner=$${session##*:}; \
	  echo "handoff: $$view at the $$corner corner"; \
	  if ! HANDOFF_DB=$(1) HANDOFF_DIR=$(4) HANDOFF_VIEW=$$view HANDOFF_CORNER=$$corner $(if $(6),ECO_KIT_DIR=$(6)) $(GRADE_ENV) \
	    $(PNR_RUN) flow/handoff.tcl > $(5)/handoff_$${view}_$$corner.log 2>&1; then \
	    tail -n 20 $(5)/handoff_$${view}_$$corner.log; exit 1; \
	  fi; \
	done
	python3 scripts/handoff_manifest.py $(4) \
	  --kit "$(if $(6),ASAP7 as updated by eco/kit_update.py,ASAP7 as installed)" \
	  $(if $(6),$(addprefix $(6)/,$(notdir $(KIT_FILES))) $(6)/banned_cells.txt,$(KIT_FILES))
endef

.PHONY: handoff
handoff: $(FLOW_DIR)/gds.sha256
	$(call write_handoff,$(FLOW_DIR)/final/$(TOP).odb,$(FLOW_DIR)/final/$(TOP).gds,$(FLOW_DIR)/final/$(TOP).v,$(HANDOFF_DIR),$(FLOW_DIR)/logs,$(GRADE_KIT_DIR))
