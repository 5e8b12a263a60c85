# Abstract against release 1.0

# The top Makefile includes this file after flow/flow.mk and eco/eco.mk.
RELEASE_1_0_COMMIT := 17f5027
RELEASE_1_0_DIR ?= build/release_1_0
ABSTRACT_WORK_DIR ?= build/abstract_work
COMPARE_ABSTRACT = python3 scripts/compare_abstract.py --macro $(TOP)
release_1_0_sets := $(RELEASE_1_0_DIR)/build/handoff $(RELEASE_1_0_DIR)/build/handoff_eco
release_1_0_log := $(RELEASE_1_0_DIR)/build/release_1_0.log

# Release 1.0 builds with its own defaults. Make exports command-line variables to the environment, where
# the flow's ?= settings would take them, so they are removed with the flags.
release_1_0_overrides = $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring =,$(setting)),\
  $(firstword $(subst =, ,$(subst :, ,$(subst +, ,$(subst ?, ,$(setting))))))))
release_1_0_make = env $(addprefix -u ,MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES $(release_1_0_overrides)) \
  make -C $(RELEASE_1_0_DIR) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: release-1-0-views abstract-compare abstract-compare-bad

# Rebuild release 1.0's frozen and ECO views in a worktree of its commit, unless both are there
# A set counts only when its MANIFEST names the commit without uncommitted changes.
release-1-0-views:
	@ready=1; \
	for set in $(release_1_0_sets); do \
	  grep -Eqx 'commit $(RELEASE_1_0_COMMIT)[0-9a-f]*' $$set/MANIFEST 2>/dev/null || ready=0; \
	done; \
	if [ $$ready = 1 ]; then \
	  echo "release-1-0-views: both sets in $(RELEASE_1_0_DIR)/build were built from $(RELEASE_1_0_COMMIT)"; \
	  exit 0; \
	fi; \
	if [ ! -e $(RELEASE_1_0_DIR) ]; then \
	  echo "release-1-0-views: adding a worktree of $(RELEASE_1_0_COMMIT) at $(RELEASE_1_0_DIR)"; \
	  git worktree prune && git worktree add --detach $(RELEASE_1_0_DIR) $(RELEASE_1_0_COMMIT) || exit 1; \
	fi; \
	top=$$(git -C $(RELEASE_1_0_DIR) rev-parse --show-toplevel 2>/dev/null); \
	commit=$$(git -C $(RELEASE_1_0_DIR) rev-parse HEAD 2>/dev/null); \
	if [ "$$top" != "$$(realpath $(RELEASE_1_0_DIR))" ] || [ "$${commit#$(RELEASE_1_0_COMMIT)}" = "$$commit" ] || \
	  [ -n "$$(git -C $(RELEASE_1_0_DIR) status --porcelain --untracked-files=no)" ]; then \
	  echo "release-1-0-views: FAIL $(RELEASE_1_0_DIR) is not a clean checkout of $(RELEASE_1_0_COMMIT); remove it or set RELEASE_1_0_DIR"; \
	  exit 1; \
	fi; \
	mkdir -p $(RELEASE_1_0_DIR)/build; \
	echo "release-1-0-views: building both hand-off sets in $(RELEASE_1_0_DIR), log in $(release_1_0_log)"; \
	if ! $(release_1_0_make) handoff eco-handoff > $(release_1_0_log) 2>&1; then \
	  tail -n 20 $(release_1_0_log); exit 1; \
	fi; \
	for set in $(release_1_0_sets); do \
	  grep -Eqx 'commit $(RELEASE_1_0_COMMIT)[0-9a-f]*' $$set/MANIFEST || \
	    { echo "release-1-0-views: FAIL $$set/MANIFEST does not name $(RELEASE_1_0_COMMIT)"; exit 1; }; \
	done; \
	echo "release-1-0-views: both sets built from $(RELEASE_1_0_COMMIT)"

# Compare the ECO and frozen abstracts with release 1.0's
# Both comparisons run before the target fails, so that one report shows every difference.
abstract-compare: release-1-0-views
	status=0; \
	$(COMPARE_ABSTRACT) --reference-commit $(RELEASE_1_0_COMMIT) $(RELEASE_1_0_DIR)/build/handoff_eco/$(TOP).lef \
	  $(ECO_HANDOFF_DIR)/$(TOP).lef || status=1; \
	$(COMPARE_ABSTRACT) --reference-commit $(RELEASE_1_0_COMMIT) $(RELEASE_1_0_DIR)/build/handoff/$(TOP).lef \
	  $(HANDOFF_DIR)/$(TOP).lef || status=1; \
	exit $$status

# Refuse a signal pin moved by one track, a supply shape removed, and a statement that is not read
# hwdata[3] is on M5 at the north edge, and the M4 and M5 pitch is 0.048 um.
abstract-compare-bad:
	@mkdir -p $(ABSTRACT_WORK_DIR)
	awk '/^  PIN hwdata\[3\]$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 0.048; $$4 += 0.048} \
	  /^  END hwdata\[3\]$$/ {pin = 0} {print}' $(ECO_HANDOFF_DIR)/$(TOP).lef > $(ABSTRACT_WORK_DIR)/pin_moved.lef
	! $(COMPARE_ABSTRACT) $(ECO_HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_WORK_DIR)/pin_moved.lef \
	  > $(ABSTRACT_WORK_DIR)/pin_moved.log
	grep -E '^compare_abstract: FAIL pin hwdata\[3\]: M5 shape moved from RECT ([0-9.]+ ){4}to RECT ' \
	  $(ABSTRACT_WORK_DIR)/pin_moved.log
	grep -qx 'compare_abstract: FAIL, 1 difference' $(ABSTRACT_WORK_DIR)/pin_moved.log
	awk '/^  PIN VDD$$/ {pin = 1} pin && $$1 == "RECT" && !removed {removed = 1; next} \
	  /^  END VDD$$/ {pin = 0} {print}' $(ECO_HANDOFF_DIR)/$(TOP).lef > $(ABSTRACT_WORK_DIR)/supply_removed.lef
	! $(COMPARE_ABSTRACT) $(ECO_HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_WORK_DIR)/supply_removed.lef \
	  > $(ABSTRACT_WORK_DIR)/supply_removed.log
	grep -E '^compare_abstract: FAIL pin VDD: M9 shape removed: RECT ' $(ABSTRACT_WORK_DIR)/supply_removed.log
	grep -qx 'compare_abstract: FAIL, 1 difference' $(ABSTRACT_WORK_DIR)/supply_removed.log
	sed '0,/^    USE SIGNAL ;$$/s//    USE SIGNAL ;\n    ANTENNAGATEAREA 0.1 ;/' $(ECO_HANDOFF_DIR)/$(TOP).lef \
	  > $(ABSTRACT_WORK_DIR)/not_read.lef
	$(COMPARE_ABSTRACT) $(ECO_HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_WORK_DIR)/not_read.lef \
	  > $(ABSTRACT_WORK_DIR)/not_read.log; test $$? -eq 2
	grep -E '^compare_abstract: ERROR .* statement not understood: ANTENNAGATEAREA' $(ABSTRACT_WORK_DIR)/not_read.log
	@echo "abstract-compare-bad: the comparison refused all three abstracts for the expected reasons"
