# Scan shift simulation

SCAN_DIR ?= build/scan
NETLIST ?= $(FLOW_DIR)/5_detail.v
SCAN_THREADS ?= 4

# The damage for scan-shift-bad: si cuts one scan input, enable ties one scan enable low
SCAN_BREAK ?= si

# Timing checks and specify paths stay off, as the netlist runs from X at zero delay.
SCAN_SIMULATOR = poppy sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -f {files} --top {top}

.PHONY: scan-shift scan-shift-bad

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) --out $(SCAN_DIR)/run --simulator '$(SCAN_SIMULATOR)'

# Shift through a damaged copy of the netlist, which must fail
scan-shift-bad:
	python3 scripts/scan_shift.py $(NETLIST) --out $(SCAN_DIR)/bad_$(SCAN_BREAK) --break $(SCAN_BREAK) \
	  --simulator '$(SCAN_SIMULATOR)'
