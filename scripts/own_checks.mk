# Project checks beside sign-off

FLOW_DIR ?= build/flow
OWN_DIR := build/own
OWN_THREADS ?= 4

# final layout, netlist and the database before hold repair
OWN_LAYOUT ?= $(SHIPPED_LAYOUT)/final.def
OWN_NETLIST ?= $(SHIPPED_LAYOUT)/final.v
OWN_PRE_REPAIR ?= $(SHIPPED_FLOW)/place.def

# kit views
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_LIB_DIR := $(OWN_PLATFORM)/lib/NLDM
OWN_MACROS := fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
OWN_CELL_LEFS := $(foreach flavor,L R SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
OWN_MACRO_LEFS := $(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lef/$(macro).lef)
OWN_LEFS := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef $(OWN_CELL_LEFS) $(OWN_MACRO_LEFS)
OWN_MACRO_LIBS := $(foreach macro,$(OWN_MACROS),$(OWN_LIB_DIR)/$(macro).lib)
own_corner_libs = $(sort $(foreach flavor,LVT RVT SLVT,$(wildcard $(OWN_LIB_DIR)/asap7sc7p5t_*_$(flavor)_$(1)_nldm_2*.lib*)))
OWN_LIBS_slow := $(call own_corner_libs,SS) $(OWN_MACRO_LIBS)
OWN_LIBS_fast := $(call own_corner_libs,FF) $(OWN_MACRO_LIBS)

# Parasitics come from sign-off's SPEF when it is newer than the layout,
# otherwise from an extraction of our own. "estimate" times an unrouted tree.
OWN_CLOCK_PARASITICS ?= spef
OWN_CLOCK_LAYOUT ?= $(OWN_LAYOUT)
OWN_SIGNOFF_DIR ?= build/signoff/roe_analyzer
OWN_SIGNOFF_SPEF = $(firstword $(shell find $(OWN_SIGNOFF_DIR) -name '*.spef' -newer $(OWN_CLOCK_LAYOUT) 2>/dev/null))
OWN_SPEF ?= $(or $(OWN_SIGNOFF_SPEF),$(OWN_DIR)/final.spef)
OWN_CLOCK_INPUTS = $(if $(filter estimate,$(OWN_CLOCK_PARASITICS)),,$(OWN_SPEF))
OWN_RC_SCRIPT ?= $(or $(wildcard flow/parasitics.tcl),$(OWN_PLATFORM)/setRC.tcl)

OWN_MACRO_MODELS := $(wildcard models/macros/*.sv)
OWN_CELL_MODELS := $(OWN_PLATFORM)/verilog/stdcell

.PHONY: own-checks own-chains own-clocks own-hold own-vt own-reset-sim own-power own-checks-bad-inputs

# run every check, then list the verdicts
own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/*.result
	@status=0; \
	for check in own-vt own-chains own-hold own-clocks own-reset-sim own-power; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	for check in vt chains hold clocks reset_sim power; do \
	  cat $(OWN_DIR)/$$check.result 2>/dev/null || echo "$$check: FAIL, the check left no result"; \
	done > $(OWN_DIR)/summary.txt; \
	echo "own-checks:"; cat $(OWN_DIR)/summary.txt; \
	if [ $$status -ne 0 ] || grep -q FAIL $(OWN_DIR)/summary.txt; then echo "own-checks: FAIL"; exit 1; fi; \
	echo "own-checks: PASS"

# power by part against the goals of the sign-off configuration
own-power:
	@mkdir -p $(OWN_DIR)
	python3 scripts/power_breakdown.py --report $(OWN_SIGNOFF_DIR)/report.json --config $(SIGNOFF_CONFIG) \
	  > $(OWN_DIR)/power.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/power.log; grep "^power_breakdown: \(PASS\|FAIL\)" $(OWN_DIR)/power.log | tail -1 > $(OWN_DIR)/power.result; \
	  exit $$status

# scan chains of the layout in the order of their description, which the
# tree stage rewrites when it orders the chains by clock leaf
OWN_CHAIN_FILE ?= $(SHIPPED_FLOW)/scan_chains.txt
OWN_CHAINS_CHECK = python3 scripts/check_floorplan.py --netlist $(SHIPPED_FLOW)/synth.v --config flow/config.mk \
  --platform $(OWN_PLATFORM)

own-chains:
	@mkdir -p $(OWN_DIR)
	$(OWN_CHAINS_CHECK) --def $(OWN_LAYOUT) --chains-only $(OWN_CHAIN_FILE) > $(OWN_DIR)/chains.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/chains.log; \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  echo "chains: $$result, $$(grep -o '[0-9]* of 16 chains.*' $(OWN_DIR)/chains.log | tail -1)" > $(OWN_DIR)/chains.result; \
	  exit $$status

# SLVT share
own-vt:
	@mkdir -p $(OWN_DIR)
	python3 scripts/check_vt.py --def $(OWN_LAYOUT) --lef $(OWN_CELL_LEFS) $(OWN_MACRO_LEFS) \
	  --report $(OWN_DIR)/vt.txt > $(OWN_DIR)/vt.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/vt.log; grep "^slvt: " $(OWN_DIR)/vt.log | tail -1 > $(OWN_DIR)/vt.result; exit $$status

# hold-buffer area by cause, with the hold paths of every mode and corner
OWN_HOLD_SCENES := func_slow func_fast shift_slow shift_fast
OWN_HOLD_TIMING := $(foreach scene,$(OWN_HOLD_SCENES),$(OWN_DIR)/hold_timing_$(scene).csv)

# A cell serves a session where its path would miss the repair's own margin.
OWN_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
OWN_HOLD_ARGS = --def $(OWN_LAYOUT) --pre-repair $(OWN_PRE_REPAIR) --lef $(OWN_LEFS) \
  --timing $(OWN_HOLD_TIMING) --margin $(OWN_HOLD_MARGIN) \
  --report $(OWN_DIR)/hold_report.txt --cells $(OWN_DIR)/hold_cells.csv

own-hold: $(OWN_HOLD_TIMING)
	@mkdir -p $(OWN_DIR)
	python3 scripts/hold_report.py $(OWN_HOLD_ARGS) > $(OWN_DIR)/hold.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/hold.log; grep "^hold-buffers: " $(OWN_DIR)/hold.log | tail -1 > $(OWN_DIR)/hold.result; exit $$status

# regenerate the page on hold buffers from the final layout
.PHONY: hold-doc
hold-doc: $(OWN_HOLD_TIMING)
	@test -n "$(HOLD_RUN)" || { echo "hold-doc: name the run, such as make hold-doc HOLD_RUN=\"run 09\""; exit 1; }
	python3 scripts/hold_report.py $(OWN_HOLD_ARGS) --document doc/hold_buffers.rst --run "$(HOLD_RUN)" \
	  > $(OWN_DIR)/hold_doc.log 2>&1; status=$$?; tail -3 $(OWN_DIR)/hold_doc.log; exit $$status

# Fold the four clock reports into one line: the worst register skew, the
# worst skew over every sink, the longest insertion.
define own_clock_summary
awk '$$1 == "figure" && $$2 == "skew" { \
       if ($$6 + 0 >= skew) { skew = $$6; skew_at = $$5 ", " $$3 ", " $$4 } \
       if ($$7 + 0 >= macro) { macro = $$7; macro_at = $$5 ", " $$3 ", " $$4 } \
       if ($$8 != "PASS") failed = 1 } \
     $$1 == "figure" && $$2 == "insertion" { \
       if ($$6 + 0 >= insertion) { insertion = $$6; insertion_at = $$5 " tree, " $$3 ", " $$4 } \
       if ($$7 != "PASS") failed = 1 } \
     $$1 == "figure" && $$2 == "macro_lead" && $$3 == "func" && $$4 == "fast" { \
       leads++; if (lead == "" || $$6 + 0 < lead) { lead = $$6; lead_at = $$5 } \
       if ($$7 != "PASS") failed = 1 } \
     $$1 == "figure" && $$2 == "gated_group" { \
       if (offset == "" || $$7 + 0 > offset) { offset = $$7; offset_at = $$6 ", " $$3 ", " $$4 } } \
     $$1 == "verdict" { sessions++; verdicts = verdicts " " $$4; if ($$4 == "FAIL") failed = 1 } \
     END { \
       verdict = failed ? "FAIL" : (verdicts ~ /ESTIMATE/ ? "ESTIMATE" : "PASS"); \
       if (sessions != 4 || leads == 0) verdict = "FAIL"; \
       printf "clocks: %s, %d of 4 mode and corner runs, worst register skew %s ps (%s), over every sink %s ps (%s), longest insertion %s ps (%s), smallest macro lead %s ps of %d (%s, func, fast), latest gated group %s ps after the free registers (%s)\n", \
         verdict, sessions, skew, skew_at, macro, macro_at, insertion, insertion_at, lead, leads, lead_at, offset, offset_at }' \
  $(foreach session,func_slow func_fast shift_slow shift_fast,$(OWN_DIR)/clocks_$(session).txt) > $(OWN_DIR)/clocks.result
endef

# cell models in all three flavors; the kit ships the RVT names only
$(OWN_DIR)/asap7_cells.v:
	@mkdir -p $(OWN_DIR)
	for flavor in R L SL; do \
	  cat $(OWN_CELL_MODELS)/asap7sc7p5t_*.v $(OWN_CELL_MODELS)/empty.v | sed "s/_ASAP7_75t_R/_ASAP7_75t_$$flavor/g"; \
	done > $@.new
	mv $@.new $@

# bad inputs, one a check
OWN_BAD := $(OWN_DIR)/bad

$(OWN_BAD)/vt.def: $(OWN_LAYOUT)
	@mkdir -p $(OWN_BAD)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $@

$(OWN_BAD)/hold.def: $(OWN_LAYOUT)
	@mkdir -p $(OWN_BAD)
	head -n $$(( $$(grep -n "^NETS" $< | cut -d: -f1) + 1000 )) $< > $@

$(OWN_BAD)/hold_timing.csv: $(OWN_DIR)/hold_timing_shift_fast.csv
	@mkdir -p $(OWN_BAD)
	head -n 2000 $< > $@

$(OWN_BAD)/report.json: $(OWN_SIGNOFF_DIR)/report.json
	@mkdir -p $(OWN_BAD)
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['clock_power_mw']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $< $@

$(OWN_BAD)/netlist.v: $(OWN_NETLIST)
	@mkdir -p $(OWN_BAD)
	sed 's/\.\([A-Za-z0-9]*\)(cpri_valid)/.\1(cpri_valid_cut)/' $< > $@
	grep -q cpri_valid_cut $@

own-checks-bad-inputs: $(OWN_BAD)/vt.def $(OWN_BAD)/hold.def $(OWN_BAD)/hold_timing.csv $(OWN_BAD)/netlist.v \
  $(OWN_DIR)/asap7_cells.v $(OWN_BAD)/report.json
	@status=0; \
	echo "bad input: every RVT cell turned SLVT"; \
	if python3 scripts/check_vt.py --def $(OWN_BAD)/vt.def --lef $(OWN_CELL_LEFS) $(OWN_MACRO_LEFS) \
	     --report $(OWN_BAD)/vt.txt > $(OWN_BAD)/vt.log 2>&1; then \
	  echo "vt bad input: FAIL, it passed"; status=1; \
	else grep "^slvt: FAIL" $(OWN_BAD)/vt.log && echo "vt bad input: PASS, it failed" || status=1; fi; \
	echo "bad input: the layout cut off inside its nets"; \
	if python3 scripts/hold_report.py --def $(OWN_BAD)/hold.def --pre-repair $(OWN_PRE_REPAIR) --lef $(OWN_LEFS) \
	     --report $(OWN_BAD)/hold.txt --cells $(OWN_BAD)/hold.csv > $(OWN_BAD)/hold.log 2>&1; then \
	  echo "hold bad input: FAIL, it passed"; status=1; \
	else cat $(OWN_BAD)/hold.log && grep -q "^hold-buffers: FAIL" $(OWN_BAD)/hold.log \
	  && echo "hold bad input: PASS, it failed" || status=1; fi; \
	echo "bad input: the shift FF hold paths cut off after 2000 lines"; \
	if python3 scripts/hold_report.py --def $(OWN_LAYOUT) --pre-repair $(OWN_PRE_REPAIR) --lef $(OWN_LEFS) \
	     --timing $(OWN_BAD)/hold_timing.csv --margin $(OWN_HOLD_MARGIN) \
	     --report $(OWN_BAD)/hold_timing.txt --cells $(OWN_BAD)/hold_timing_cells.csv > $(OWN_BAD)/hold_timing.log 2>&1; then \
	  echo "hold timing bad input: FAIL, it passed"; status=1; \
	else tail -2 $(OWN_BAD)/hold_timing.log && grep -q "^hold-buffers: FAIL" $(OWN_BAD)/hold_timing.log \
	  && echo "hold timing bad input: PASS, it failed" || status=1; fi; \
	echo "bad input: the clock network figure taken off the sign-off report"; \
	if python3 scripts/power_breakdown.py --report $(OWN_BAD)/report.json --config $(SIGNOFF_CONFIG) > $(OWN_BAD)/power.log 2>&1; then \
	  echo "power bad input: FAIL, it passed"; status=1; \
	else grep "^power_breakdown: FAIL" $(OWN_BAD)/power.log && echo "power bad input: PASS, it failed" || status=1; fi; \
	echo "bad input: the chain description with the first two flops of chain 0 swapped"; \
	awk '/^chain 0 / { chain = 1 } chain && /^  / && ++line == 1 { held = $$0; next } \
	  chain && /^  / && line == 2 { print; print held; chain = 0; next } { print }' $(OWN_CHAIN_FILE) > $(OWN_BAD)/scan_chains.txt; \
	if $(OWN_CHAINS_CHECK) --def $(OWN_LAYOUT) --chains-only $(OWN_BAD)/scan_chains.txt > $(OWN_BAD)/chains.log 2>&1; then \
	  echo "chains bad input: FAIL, it passed"; status=1; \
	else grep "chain 0 differs" $(OWN_BAD)/chains.log && echo "chains bad input: PASS, it failed" || status=1; fi; \
	$(own_bad_clocks); \
	$(own_bad_macro_lead); \
	$(own_bad_sram_skew); \
	$(own_bad_reset_sim); \
	if [ $$status -ne 0 ]; then echo "own-checks-bad-inputs: FAIL"; exit 1; fi; \
	echo "own-checks-bad-inputs: PASS, every check failed on its bad input"

include tools/own_checks.mk
