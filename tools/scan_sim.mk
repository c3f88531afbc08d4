# scan shift simulation in Poppy

POPPY ?= poppy
SCAN_LAYPNR ?= laypnr
SCAN_THREADS ?= 4
SCAN_DIR := build/scan
SCAN_LAYOUT ?= $(SHIPPED_LAYOUT)/final.odb
SCAN_CHAINS ?= $(SHIPPED_FLOW)/scan_chains.txt
SCAN_MACRO_MODELS := $(wildcard models/macros/*.sv)

.PHONY: scan-sim scan-sim-bad-input

scan-sim: $(SCAN_DIR)/scan_sim.log
scan-sim-bad-input: $(SCAN_DIR)/scan_sim_bad_input.log

# netlist of the stitched layout
$(SCAN_DIR)/roe_analyzer_scan.v: $(SCAN_LAYOUT) scripts/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_LAYOUT) SCAN_NETLIST=$@ \
	  $(SCAN_LAYPNR) -no_init -threads $(SCAN_THREADS) -exit scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1

# chain parameters and cell models
$(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/asap7_cells.v &: $(SCAN_CHAINS) scripts/scan_sim_setup.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_sim_setup.py --chains $(SCAN_CHAINS) \
	  --parameters $(SCAN_DIR)/scan_chains.svh --cells $(SCAN_DIR)/asap7_cells.v

SCAN_SIM = $(POPPY) sim -nospecify --threads $(SCAN_THREADS) -I $(SCAN_DIR) --top scan_shift_tb \
  scripts/scan_shift_tb.sv $(SCAN_MACRO_MODELS) -v $(SCAN_DIR)/asap7_cells.v

# shift every chain
$(SCAN_DIR)/scan_sim.log: $(SCAN_DIR)/roe_analyzer_scan.v $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/asap7_cells.v scripts/scan_shift_tb.sv
	$(SCAN_SIM) $(SCAN_DIR)/roe_analyzer_scan.v > $@.new 2>&1; status=$$?; \
	  grep "scan_shift: chain\|scan_shift: all\|FAIL" $@.new; \
	  if [ $$status -ne 0 ]; then echo "scan-sim: FAIL, the simulator ended with $$status"; exit 1; fi
	mv $@.new $@

# The same run on a netlist with one link broken must fail.
$(SCAN_DIR)/scan_sim_bad_input.log: $(SCAN_DIR)/roe_analyzer_scan.v $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/asap7_cells.v scripts/scan_shift_tb.sv scripts/scan_break.py
	python3 scripts/scan_break.py --netlist $(SCAN_DIR)/roe_analyzer_scan.v --chains $(SCAN_CHAINS) \
	  --chain 3 --out $(SCAN_DIR)/roe_analyzer_broken.v
	if $(SCAN_SIM) $(SCAN_DIR)/roe_analyzer_broken.v > $@.new 2>&1; then \
	  echo "scan-sim-bad-input: FAIL, the broken netlist passed"; exit 1; fi
	grep -q "chain  3 .*: FAIL" $@.new || { echo "scan-sim-bad-input: FAIL, chain 3 was not reported"; exit 1; }
	grep "FAIL" $@.new
	echo "scan-sim-bad-input: PASS, the broken chain was reported"
	mv $@.new $@
