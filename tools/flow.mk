# roe_analyzer tool invocations

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

# synthesis at the slow corner
$(FLOW_DIR)/synth.v: $(FLOW_INPUTS)/synth.sha256
	@mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/synth
	SYNTH_DIR=$(FLOW_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=roe_analyzer \
	  POWER_LANES=$(POWER_LANES) SYNTH_SDC=constraints/roe_analyzer_func.sdc \
	  SYNTH_NETLIST=$@.new SYNTH_FILES="$(RTL_FILES)" \
	  $(GATESYN) --run-record $(FLOW_DIR)/synth/run.json tools/synth.tcl > $(FLOW_LOGS)/synth_$(FLOW_RUN).log 2>&1
	mv $@.new $@
	@grep -E "FLOW-040|^cells|^area|worst slack" $(FLOW_LOGS)/synth_$(FLOW_RUN).log

# netlist into the layout database
$(FLOW_DIR)/synth.odb: $(FLOW_INPUTS)/synth_odb.sha256
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(FLOW_DIR)/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_DIR)/roe_analyzer_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth > $(FLOW_LOGS)/synth_odb_$(FLOW_RUN).log 2>&1
	cp $(FLOW_RESULTS)/1_synth.odb $@

# floorplan, pins, scan swap, macros, taps and power grid
$(FLOW_DIR)/floorplan.odb: $(FLOW_INPUTS)/floorplan.sha256
	cp $(FLOW_DIR)/synth.odb $(FLOW_RESULTS)/1_synth.odb
	$(ORFS_MAKE) do-floorplan > $(FLOW_LOGS)/floorplan_$(FLOW_RUN).log 2>&1
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# global placement, repair and legalization
$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def &: $(FLOW_INPUTS)/place.sha256
	cp $(FLOW_DIR)/floorplan.odb $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS_MAKE) do-place > $(FLOW_LOGS)/place_$(FLOW_RUN).log 2>&1
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_DIR)/place.sdc
	cp $(FLOW_RESULTS)/3_place.def $(FLOW_DIR)/place.def
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/place.odb

# clock trees, SRAM taps, balance and repair after the tree
$(FLOW_DIR)/cts.odb: $(FLOW_INPUTS)/cts.sha256
	cp $(FLOW_DIR)/place.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_DIR)/place.sdc $(FLOW_RESULTS)/3_place.sdc
	$(ORFS_MAKE) do-cts > $(FLOW_LOGS)/cts_$(FLOW_RUN).log 2>&1
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_DIR)/cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@
	@grep -E "^cts:|hold buffers" $(FLOW_LOGS)/cts_$(FLOW_RUN).log

# global route with repair on its parasitics
$(FLOW_DIR)/grt.odb: $(FLOW_INPUTS)/grt.sha256
	cp $(FLOW_DIR)/cts.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_DIR)/cts.sdc $(FLOW_RESULTS)/4_cts.sdc
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(ORFS_MAKE) do-5_1_grt > $(FLOW_LOGS)/grt_$(FLOW_RUN).log 2>&1
	@grep -E "^Total |hold buffers" $(FLOW_LOGS)/grt_$(FLOW_RUN).log
	@if grep -qs "violation type" $(FLOW_REPORTS)/congestion.rpt $(FLOW_REPORTS)/congestion_post_*.rpt; then \
	  echo "grt: global route left overflow, see $(FLOW_REPORTS)/congestion*.rpt"; exit 1; fi
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_DIR)/grt.sdc
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# detailed route, antenna repair and filler cells
$(FLOW_DIR)/route.odb: $(FLOW_INPUTS)/route.sha256
	cp $(FLOW_DIR)/grt.odb $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_DIR)/grt.sdc $(FLOW_RESULTS)/5_1_grt.sdc
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_LOGS)/route_$(FLOW_RUN).log 2>&1
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_DIR)/route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@
	@grep -E "DRT-0199|violations|antenna" $(FLOW_LOGS)/route_$(FLOW_RUN).log | tail -5

# final database, DEF (written before extraction), report and GDS
# hold ECO on the extracted routed design
$(FLOW_DIR)/eco.odb: $(FLOW_INPUTS)/eco.sha256
	cp $(FLOW_DIR)/route.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_DIR)/route.sdc $(FLOW_RESULTS)/5_route.sdc
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  > $(FLOW_LOGS)/eco_$(FLOW_RUN).log 2>&1
	@grep -E "^eco:" $(FLOW_LOGS)/eco_$(FLOW_RUN).log
	cp $(FLOW_RESULTS)/5_4_eco.odb $@

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds &: $(FLOW_INPUTS)/final.sha256
	cp $(FLOW_DIR)/eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_DIR)/route.sdc $(FLOW_RESULTS)/5_route.sdc
	$(ORFS_MAKE) do-finish do-gds > $(FLOW_LOGS)/final_$(FLOW_RUN).log 2>&1
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/final.odb
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_DIR)/final.v
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/final.gds
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/final.def

# placed timing in each mode at the slow corner
$(FLOW_DIR)/timing_%.rpt: $(FLOW_DIR)/place.odb $(FLOW_DIR)/roe_analyzer_%.sdc flow/report_timing.tcl
	FLOW_DB=$(FLOW_DIR)/place.odb FLOW_SDC=$(FLOW_DIR)/roe_analyzer_$*.sdc FLOW_REPORT=$@ \
	  $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit flow/report_timing.tcl > $(FLOW_LOGS)/timing_$*_$(FLOW_RUN).log 2>&1

# equivalence of the synthesized netlist with the RTL
EQ_DIR = $(FLOW_DIR)/eqcheck
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(EQ_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $(EQ_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
comma := ,
EQ_MACRO_LIBS = $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)
EQ_CLOCKS = core_clk fab_clk mac_clk cpri_clk scan_clk

.PHONY: eqcheck
eqcheck: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(FLOW_DIR)/synth.v $(RTL_FILES)
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top roe_analyzer -G POWER_LANES=$(POWER_LANES) $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(FLOW_LOGS)/eqcheck_ref_$(FLOW_RUN).log 2>&1
	cp $(FLOW_DIR)/synth.v $(EQ_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'roe_analyzer'" \
	  "verilog_design2_top: 'roe_analyzer'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS) $(EQ_MACRO_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))]" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "budget_wall_s: 1800" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > $(abspath $(FLOW_LOGS))/eqcheck_$(FLOW_RUN).log 2>&1
	touch $@

# equivalence of the placed, scan-stitched netlist with the RTL in functional mode
EQ_PLACED_DIR = $(FLOW_DIR)/eqcheck_placed

.PHONY: eqcheck-placed
eqcheck-placed: $(EQ_PLACED_DIR)/pass

$(EQ_PLACED_DIR)/pass: $(EQ_DIR)/pass $(FLOW_DIR)/place.odb $(RTL_FILES) scripts/strip_ports.py
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(EQ_PLACED_DIR) && mkdir -p $(EQ_PLACED_DIR)/in
	SCAN_DB=$(FLOW_DIR)/place.odb SCAN_NETLIST=$(EQ_PLACED_DIR)/place.v \
	  $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit scripts/scan_netlist.tcl > $(FLOW_LOGS)/eqcheck_placed_netlist_$(FLOW_RUN).log 2>&1
	python3 scripts/strip_ports.py --netlist $(EQ_PLACED_DIR)/place.v --port scan_out --output $(EQ_PLACED_DIR)/in/net.v
	$(GATESYN) ref --top roe_analyzer -G POWER_LANES=$(POWER_LANES) --remove-port scan_out $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  --findings $(EQ_PLACED_DIR)/in/findings.txt -o $(EQ_PLACED_DIR)/in/ref.v $(RTL_FILES) > $(FLOW_LOGS)/eqcheck_placed_ref_$(FLOW_RUN).log 2>&1
	cp -r $(FLOW_DIR)/synth/stages $(EQ_PLACED_DIR)/in/stages
	sed '/^budget_wall_s/d' $(EQ_DIR)/job.yaml > $(EQ_PLACED_DIR)/job.yaml
	printf '%s\n' "constants: {scan_en: 0, scan_mode: 0}" "budget_wall_s: 1800" >> $(EQ_PLACED_DIR)/job.yaml
	cd $(EQ_PLACED_DIR) && eqcheck --config job.yaml > $(abspath $(FLOW_LOGS))/eqcheck_placed_$(FLOW_RUN).log 2>&1
	touch $@

# abstract of the routed layout
$(VIEWS_DIR)/roe_analyzer.lef: $(VIEWS_LAYOUT)/final.gds flow/views.tcl
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	VIEWS_STEP=abstract VIEWS_DB=$(VIEWS_LAYOUT)/final.odb VIEWS_OUTPUT=$@.new \
	  $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	@grep "^views:" $(VIEWS_LOGS)/abstract.log
	mv $@.new $@

# Time one mode at one corner of the hand-off netlist in a session of its
# own, with the constraints given, and leave a record. With several corners
# loaded, a fast timing view takes the slow clock-to-output.
VIEWS_SESSION_INPUTS = $(VIEWS_DIR)/roe_analyzer.v $(VIEWS_SPEFS) flow/views.tcl
views_session = mkdir -p $(VIEWS_TIMING) $(VIEWS_LOGS) && \
  VIEWS_STEP=timing VIEWS_MODE=$(call view_mode,$(1)) VIEWS_CORNER=$(call view_corner,$(1)) \
  VIEWS_NETLIST=$(VIEWS_DIR)/roe_analyzer.v \
  VIEWS_SPEF=$(VIEWS_DIR)/roe_analyzer_$(call view_corner,$(1)).spef VIEWS_SDC=$(2) VIEWS_RECORD=$(3) $(4) \
  $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit flow/views.tcl > $(VIEWS_LOGS)/$(basename $(notdir $(3))).log 2>&1 \
  || { tail -20 $(VIEWS_LOGS)/$(basename $(notdir $(3))).log; exit 1; }

# the mode constraints as sign-off reads them, and without port drivers
$(VIEWS_TIMING)/%.driven.txt: $(VIEWS_SESSION_INPUTS) $(VIEWS_CONSTRAINTS)
	@$(call views_session,$*,constraints/roe_analyzer_$(call view_mode,$*).sdc,$@)
	@echo "views: $* timed with constraints/roe_analyzer_$(call view_mode,$*).sdc"

$(VIEWS_TIMING)/%.undriven.txt: $(VIEWS_SESSION_INPUTS) $(foreach mode,$(VIEWS_MODES),$(VIEWS_TIMING)/roe_analyzer_$(mode)_undriven.sdc)
	@$(call views_session,$*,$(VIEWS_TIMING)/roe_analyzer_$(call view_mode,$*)_undriven.sdc,$@)
	@echo "views: $* timed without port drivers"

# the hand-off SDC on nothing but the hand-off views and the kit
$(VIEWS_TIMING)/%.handoff.txt: $(VIEWS_SESSION_INPUTS) $(VIEWS_DIR)/roe_analyzer_%.sdc
	@$(call views_session,$*,$(VIEWS_DIR)/roe_analyzer_$*.sdc,$@)
	@echo "views: $* timed with $(VIEWS_DIR)/roe_analyzer_$*.sdc"

# timing view, written from the constraints without port drivers
$(VIEWS_DIR)/roe_analyzer_%.lib $(VIEWS_TIMING)/%.model.txt &: $(VIEWS_SESSION_INPUTS) $(VIEWS_TIMING)/roe_analyzer_%_model.sdc
	@$(call views_session,$*,$(VIEWS_TIMING)/roe_analyzer_$*_model.sdc,$(VIEWS_TIMING)/$*.model.txt,VIEWS_LIBERTY=$(VIEWS_DIR)/roe_analyzer_$*.lib.new)
	@grep "LPN-0006" $(VIEWS_LOGS)/$*.model.log | sed 's/^/views: $* /' || true
	mv $(VIEWS_DIR)/roe_analyzer_$*.lib.new $(VIEWS_DIR)/roe_analyzer_$*.lib

# equivalence of the synthesized netlist with the release 1.2 RTL
# Each clock gate stands for a load enable, so a gate whose enable misses a
# condition under which its group changed in release 1.2 shows as a
# difference. Macros are compared at their pins, so the netlist's macro
# clock gates are bypassed in a copy, and each macro wrapper is proved apart,
# with the macro's model, against its 1.2 text. The nine arrays that release
# 2.0 declares packed are declared so in the 1.2 copy too, since with their
# bits named otherwise the search found no relation between the registers.
EQ_BEFORE_DIR = $(FLOW_DIR)/eqcheck_1_2
EQ_BEFORE_RTL = $(EQ_BEFORE_DIR)/rtl_1_2
EQ_WRAPPERS = sram_256x256:fakeram7_256x256 sram_256x128:fakeram_256x128 sram_256x64:fakeram_256x64 \
  sram_regfile_64x64:fakeregfile_64x64 sram_regfile_64x64:fakeregfile_64x64:GATE_READ=0
EQ_MACRO_GATES = 30
EQ_PACKED_ARRAYS = 9
EQ_WRAPPER_FILES = $(foreach wrapper,$(EQ_WRAPPERS),rtl/$(word 1,$(subst :, ,$(wrapper))).sv)
eq_job = printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS) $(EQ_MACRO_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {$(2)}" \
	  "clock: [$(3)]" \
	  "report_json: report.json" \
	  "budget_wall_s: 3600" > $(4)/job.yaml

# Pack the 1.2 copy in $(1)/packed, and write its reference, the netlist
# with the macro gates bypassed and the job into $(1)/design. Logs are named
# after $(2).
define eq_1_2_design
python3 scripts/pack_arrays.py --reference $(1)/packed/rtl --rtl rtl --expect $(EQ_PACKED_ARRAYS)
$(GATESYN) ref --top roe_analyzer -G POWER_LANES=$(POWER_LANES) $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
  --findings $(1)/design/in/findings.txt -o $(1)/design/in/ref.v \
  $(addprefix $(1)/packed/,$(RTL_FILES_1_2)) > $(FLOW_LOGS)/$(2)_ref_$(FLOW_RUN).log 2>&1
python3 scripts/bypass_macro_gates.py --netlist $(FLOW_DIR)/synth.v --expect $(EQ_MACRO_GATES) \
  --output $(1)/design/in/net.v > $(FLOW_LOGS)/$(2)_bypass_$(FLOW_RUN).log
$(call eq_job,roe_analyzer,scan_en: 0$(comma) scan_mode: 0,$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS)),$(1)/design)
endef

.PHONY: eqcheck-1.2 eqcheck-1.2-wrappers
eqcheck-1.2: $(EQ_BEFORE_DIR)/pass

$(EQ_BEFORE_DIR)/pass: $(FLOW_DIR)/synth.v flow/releases.mk scripts/bypass_macro_gates.py scripts/pack_arrays.py \
  $(EQ_BEFORE_DIR)/wrappers.pass
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(EQ_BEFORE_DIR)/design $(EQ_BEFORE_DIR)/packed && mkdir -p $(EQ_BEFORE_DIR)/design/in $(EQ_BEFORE_DIR)/packed
	cp -r $(EQ_BEFORE_RTL)/rtl $(EQ_BEFORE_DIR)/packed/
	$(call eq_1_2_design,$(EQ_BEFORE_DIR),eqcheck_1_2)
	cd $(EQ_BEFORE_DIR)/design && eqcheck --config job.yaml > $(abspath $(FLOW_LOGS))/eqcheck_1_2_$(FLOW_RUN).log 2>&1; \
	  status=$$?; grep "Verdict" $(abspath $(FLOW_LOGS))/eqcheck_1_2_$(FLOW_RUN).log; exit $$status
	touch $@

# each macro wrapper with its model, against the 1.2 wrapper given a test enable
eqcheck-1.2-wrappers: $(EQ_BEFORE_DIR)/wrappers.pass

$(EQ_BEFORE_DIR)/wrappers.pass: $(EQ_WRAPPER_FILES) rtl/clock_gate.sv flow/releases.mk
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(EQ_BEFORE_RTL) && mkdir -p $(EQ_BEFORE_RTL)
	git archive --format=tar $(RTL_1_2_COMMIT) rtl | tar -x -C $(EQ_BEFORE_RTL)
	@for wrapper in $(EQ_WRAPPERS); do \
	  module=$${wrapper%%:*}; rest=$${wrapper#*:}; macro=$${rest%%:*}; setting=$${rest#$$macro}; setting=$${setting#:}; \
	  dir=$(EQ_BEFORE_DIR)/$$module$${setting:+_$${setting}}; rm -rf $$dir; mkdir -p $$dir/in; \
	  sed 's/^module \([a-z0-9_]*\) (/module \1 (\n  input  logic test_enable,/' $(EQ_BEFORE_RTL)/rtl/$$module.sv > $$dir/golden.sv; \
	  $(GATESYN) ref --top $$module $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $$dir/in/ref.v \
	    $$dir/golden.sv models/macros/$$macro.sv > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; exit 1; }; \
	  $(GATESYN) --top $$module --mem-max-bits 65536 $${setting:+-G $$setting} $(foreach lib,$(EQ_LIBS),--lib $(lib)) --same-polarity -o $$dir/in/net.v \
	    rtl/clock_gate.sv rtl/$$module.sv models/macros/$$macro.sv > $$dir/synth.log 2>&1 || { tail -5 $$dir/synth.log; exit 1; }; \
	  clocks=$$(grep -o "input  logic *[a-z_]*clk\b" rtl/$$module.sv | awk '{print $$NF}' | paste -sd, | sed 's/,/, /g'); \
	  $(call eq_job,$$module,test_enable: 0,$$clocks,$$dir); \
	  (cd $$dir && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	  echo "eqcheck-1.2-wrappers: $$module $$setting: $$(grep -o 'Verdict: [A-Z-]*' $$dir/eqcheck.log)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	touch $@

# The same proof against a copy of the 1.2 RTL with one output bit changed
# must end NOT-EQUIVALENT (exit 1) with a difference at that port.
# EQUIVALENT, no answer, a refused input, a crash, the time limit or a
# difference found elsewhere all fail the target. The wrappers are not
# proved again here.
EQ_BAD_DIR = $(FLOW_DIR)/eqcheck_1_2_bad_input
EQ_BAD_PATCH ?= tests/cases/eqcheck_1_2_cpri_data_bit.patch
EQ_BAD_PORT ?= cpri_data[0]
EQ_BAD_WALL ?= 1800
EQ_BAD_THREADS ?= 4

.PHONY: eqcheck-1.2-bad-input
eqcheck-1.2-bad-input: $(FLOW_DIR)/synth.v flow/releases.mk scripts/bypass_macro_gates.py scripts/pack_arrays.py
	@mkdir -p $(FLOW_LOGS)
	@echo "eqcheck-1.2 bad input: $(EQ_BAD_PATCH) on the release 1.2 RTL of $(RTL_1_2_COMMIT)"
	rm -rf $(EQ_BAD_DIR) && mkdir -p $(EQ_BAD_DIR)/design/in $(EQ_BAD_DIR)/packed
	git archive --format=tar $(RTL_1_2_COMMIT) rtl | tar -x -C $(EQ_BAD_DIR)/packed
	patch -s -p1 -d $(EQ_BAD_DIR)/packed < $(EQ_BAD_PATCH)
	$(call eq_1_2_design,$(EQ_BAD_DIR),eqcheck_1_2_bad_input)
	sed -i 's/^budget_wall_s: .*/budget_wall_s: $(EQ_BAD_WALL)/' $(EQ_BAD_DIR)/design/job.yaml
	echo "threads: $(EQ_BAD_THREADS)" >> $(EQ_BAD_DIR)/design/job.yaml
	@log=$(abspath $(FLOW_LOGS))/eqcheck_1_2_bad_input_$(FLOW_RUN).log; start=$$SECONDS; \
	cd $(EQ_BAD_DIR)/design && timeout --kill-after=30 $$(($(EQ_BAD_WALL) + 120)) eqcheck --config job.yaml > $$log 2>&1; \
	status=$$?; time=$$((SECONDS - start)); \
	verdict=$$(grep -o "Verdict: [A-Z-]*" $$log | tail -n 1); \
	grep -E "Found difference|Verdict" $$log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c 1-200; \
	if [ $$status -ne 1 ] || [ "$$verdict" != "Verdict: NOT-EQUIVALENT" ]; then \
	  echo "eqcheck-1.2 bad input: FAIL, exit $$status, $${verdict:-no verdict} after $$time s, log in $$log"; exit 1; \
	fi; \
	if ! grep -qF "Found difference for PO: $(EQ_BAD_PORT) " $$log; then \
	  echo "eqcheck-1.2 bad input: FAIL, NOT-EQUIVALENT after $$time s, but no difference at $(EQ_BAD_PORT)"; exit 1; \
	fi; \
	echo "eqcheck-1.2 bad input: PASS, NOT-EQUIVALENT at $(EQ_BAD_PORT) in $$time s"

# both proofs, as CI calls them
.PHONY: equivalence
equivalence: eqcheck eqcheck-placed
