# Register file clock window

# The top Makefile includes this file after eco/eco.mk and scripts/abstract_check.mk. Each layout is timed
# at SS and FF on its own sign-off run's parasitics, the two sessions side by side.
MACRO_WINDOW_DIR ?= build/macro_window
MACRO_WINDOW_THREADS := 4
MACRO_WINDOW_CHECK = python3 scripts/check_macro_window.py --threads $(MACRO_WINDOW_THREADS)

# Release 1.0's frozen hand-off set, which clocks every register file after its writers
macro_window_bad_set = $(RELEASE_1_0_DIR)/build/handoff
macro_window_bad = $(MACRO_WINDOW_CHECK) --netlist $(macro_window_bad_set)/$(TOP).v \
  --handoff-dir $(macro_window_bad_set)

.PHONY: macro-window macro-window-bad

# Check both final layouts, and fail only after both have run
macro-window:
	status=0; \
	$(MACRO_WINDOW_CHECK) --netlist $(FLOW_DIR)/final/$(TOP).v --signoff-dir $(SIGNOFF_OUT)/full \
	  --out $(MACRO_WINDOW_DIR)/full || status=1; \
	$(MACRO_WINDOW_CHECK) --netlist $(ECO_FINAL).v --signoff-dir $(SIGNOFF_OUT)/eco --eco-kit $(ECO_KIT_DIR) \
	  --out $(MACRO_WINDOW_DIR)/eco || status=1; \
	exit $$status

# See the check reject release 1.0's frozen layout, then rows that stop short of their end
macro-window-bad: release-1-0-views
	@rm -rf $(MACRO_WINDOW_DIR)/bad $(MACRO_WINDOW_DIR)/cut
	@mkdir -p $(MACRO_WINDOW_DIR)/bad $(MACRO_WINDOW_DIR)/cut
	! $(macro_window_bad) --out $(MACRO_WINDOW_DIR)/bad > $(MACRO_WINDOW_DIR)/bad/check.log 2>&1
	grep -m 1 '^check_macro_window: FAIL .* leaves its window at FF: hold margin' $(MACRO_WINDOW_DIR)/bad/check.log
	grep '^check_macro_window: FAIL, ' $(MACRO_WINDOW_DIR)/bad/check.log
	cp $(MACRO_WINDOW_DIR)/bad/SS.tsv $(MACRO_WINDOW_DIR)/cut/SS.tsv
	sed '$$d' $(MACRO_WINDOW_DIR)/bad/FF.tsv > $(MACRO_WINDOW_DIR)/cut/FF.tsv
	! $(macro_window_bad) --out $(MACRO_WINDOW_DIR)/cut --reuse > $(MACRO_WINDOW_DIR)/cut/check.log 2>&1
	grep '^check_macro_window: ERROR .*FF.tsv has no end row' $(MACRO_WINDOW_DIR)/cut/check.log
	@echo "macro-window: release 1.0's layout and the cut rows were both rejected"
