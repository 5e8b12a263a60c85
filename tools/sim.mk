# Testbench simulation

BENCH_DIR := build/tb
BENCH_TOP := pincer_cpr_tb
BENCH_PERIOD := +period_ns=0.941
BENCH_SEED ?= 1
BENCH_JOBS ?= 8
BENCH_MODELS := sim/fakeregfile_32x46.sv sim/ICGx1_ASAP7_75t_L.sv
DESIGN_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
BENCH_SOURCES := $(DESIGN_FILES) \
	$(BENCH_MODELS) \
	$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
BENCH_CASES := $(wildcard tests/cases/*.hex)
VERILATOR_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

# Poppy starts from X, and the random_start run from a random state.
POPPY_RANDOM := --two-state=random:$(BENCH_SEED) --two-state-module pincer_cpr

.PHONY: cases bench-sim bench-verilator xcheck

cases:
	python3 model/gen_cases.py

# One line per run, the plusargs of design.json
$(BENCH_DIR)/runs.txt: design.json
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(BENCH_DIR)/files.f: design.json
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	verilator $(VERILATOR_OPTIONS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -j $(BENCH_JOBS) \
		-f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator_build.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator_build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP) $(BENCH_DIR)/runs.txt $(BENCH_CASES)
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/verilator/V$(BENCH_TOP) $$plusargs $(BENCH_PERIOD) > $(BENCH_DIR)/verilator_$$name.log 2>&1; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if grep -v '^- ' $(BENCH_DIR)/verilator_$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
			printf 'verilator %-14s PASS %6.2f s\n' $$name $$seconds; \
		else \
			printf 'verilator %-14s FAIL %6.2f s (%s)\n' $$name $$seconds $(BENCH_DIR)/verilator_$$name.log; failed=1; \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

bench-sim: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt $(BENCH_CASES)
	@failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
		options=""; \
		if [ $$name = random_start ]; then options="$(POPPY_RANDOM)"; fi; \
		start=$$(date +%s.%N); \
		poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) $$options \
			$$plusargs $(BENCH_PERIOD) > $(BENCH_DIR)/poppy_$$name.log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/poppy_$$name.log && \
			! grep -q '^BENCH FAIL' $(BENCH_DIR)/poppy_$$name.log; then \
			printf 'poppy %-14s PASS %6.2f s\n' $$name $$seconds; \
		else \
			printf 'poppy %-14s FAIL %6.2f s (%s)\n' $$name $$seconds $(BENCH_DIR)/poppy_$$name.log; failed=1; \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Four-state check that no output or control state is unknown after reset
# XCHECK_RTL points the check at another copy of the RTL, to see it fail.
XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= rtl
XCHECK_SOURCES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(DESIGN_FILES)) $(BENCH_MODELS) tb/xcheck_tb.sv

xcheck: $(DESIGN_FILES) $(BENCH_MODELS) tb/xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	@if poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1 && \
		grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
		grep '^xcheck:' $(XCHECK_DIR)/xcheck.log; \
		echo "xcheck PASS"; \
	else \
		grep '^xcheck:\|^ERROR' $(XCHECK_DIR)/xcheck.log; \
		echo "xcheck FAIL ($(XCHECK_DIR)/xcheck.log)"; \
		exit 1; \
	fi
