# roe_analyzer functional ECOs: tool invocations

# synthesis of the patched RTL, as of the 1.0 RTL
$(ECO_DIR)/synth.v: $(FLOW_INPUTS)/$(ECO_STEM)_synth.sha256
	@mkdir -p $(FLOW_LOGS) $(ECO_DIR)/synth
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=roe_analyzer \
	  POWER_LANES=$(POWER_LANES) SYNTH_SDC=constraints/roe_analyzer_func.sdc \
	  SYNTH_NETLIST=$@.new SYNTH_FILES="$(ECO_RTL_FILES)" \
	  $(GATESYN) --run-record $(ECO_DIR)/synth/run.json tools/synth.tcl > $(FLOW_LOGS)/$(ECO_STEM)_synth_$(FLOW_RUN).log 2>&1
	mv $@.new $@
	@grep -E "^cells|^area|worst slack" $(FLOW_LOGS)/$(ECO_STEM)_synth_$(FLOW_RUN).log

# Patch the routed database of the release before, then write the final
# database, netlist, DEF and GDS as a variant of the flow.
ECO_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(ECO_DIR)/final.v &: $(FLOW_INPUTS)/$(ECO_STEM)_layout.sha256
	@mkdir -p $(ECO_RESULTS) $(FLOW_LOGS)
	rm -f $(ECO_RESULTS)/*
	cp $(ECO_BASE_DIR)/final.odb $(ECO_RESULTS)/$(ECO_BASE_NAME).odb
	cp $(FLOW_DIR)/route.sdc $(ECO_RESULTS)/$(ECO_BASE_NAME).sdc
	ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) ECO_START_DB=$(ECO_BASE_NAME).odb ECO_START_SDC=$(ECO_BASE_NAME).sdc \
	  ECO_FILL_PREFIX=$(ECO_PREFIX)fill_ \
	  $(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=5_5_functional_eco \
	  > $(FLOW_LOGS)/$(ECO_STEM)_layout_$(FLOW_RUN).log 2>&1 || { grep -E "^eco:|ERROR|Error" $(FLOW_LOGS)/$(ECO_STEM)_layout_$(FLOW_RUN).log | tail -20; exit 1; }
	@grep -E "^eco:" $(FLOW_LOGS)/$(ECO_STEM)_layout_$(FLOW_RUN).log
	cp $(ECO_RESULTS)/$(ECO_BASE_NAME).sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS_MAKE) do-finish do-gds > $(FLOW_LOGS)/$(ECO_STEM)_final_$(FLOW_RUN).log 2>&1
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

# equivalence of the resynthesized and of the patched layout's netlist with
# the patched RTL
ECO_EQ_DIR = $(ECO_DIR)/eqcheck
ECO_EQ_LAYOUT_DIR = $(ECO_DIR)/eqcheck_layout

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQ_DIR)/pass $(ECO_EQ_LAYOUT_DIR)/pass

$(ECO_EQ_DIR)/pass: $(ECO_DIR)/synth.v $(ECO_RTL_FILES) $(EQ_DIR)/pass
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top roe_analyzer -G POWER_LANES=$(POWER_LANES) $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  --findings $(ECO_EQ_DIR)/in/findings.txt -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL_FILES) > $(FLOW_LOGS)/$(ECO_STEM)_eqcheck_ref_$(FLOW_RUN).log 2>&1
	cp $(ECO_DIR)/synth.v $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQ_DIR)/in/stages
	cp $(EQ_DIR)/job.yaml $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > $(abspath $(FLOW_LOGS))/$(ECO_STEM)_eqcheck_$(FLOW_RUN).log 2>&1
	touch $@

$(ECO_EQ_LAYOUT_DIR)/pass: $(ECO_EQ_DIR)/pass $(ECO_DIR)/final.v $(EQ_PLACED_DIR)/pass scripts/strip_ports.py
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(ECO_EQ_LAYOUT_DIR) && mkdir -p $(ECO_EQ_LAYOUT_DIR)/in
	python3 scripts/strip_ports.py --netlist $(ECO_DIR)/final.v --port scan_out --output $(ECO_EQ_LAYOUT_DIR)/in/net.v
	$(GATESYN) ref --top roe_analyzer -G POWER_LANES=$(POWER_LANES) --remove-port scan_out $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  --findings $(ECO_EQ_LAYOUT_DIR)/in/findings.txt -o $(ECO_EQ_LAYOUT_DIR)/in/ref.v $(ECO_RTL_FILES) \
	  > $(FLOW_LOGS)/$(ECO_STEM)_eqcheck_layout_ref_$(FLOW_RUN).log 2>&1
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQ_LAYOUT_DIR)/in/stages
	cp $(EQ_PLACED_DIR)/job.yaml $(ECO_EQ_LAYOUT_DIR)/job.yaml
	cd $(ECO_EQ_LAYOUT_DIR) && eqcheck --config job.yaml > $(abspath $(FLOW_LOGS))/$(ECO_STEM)_eqcheck_layout_$(FLOW_RUN).log 2>&1
	touch $@

# The netlist of the release before against the patched RTL must be
# refused, so that the proof above is seen to tell the two apart.
ECO_EQ_BAD_DIR = $(ECO_DIR)/eqcheck_bad_input

.PHONY: eco-equivalence-bad-input
eco-equivalence-bad-input: $(ECO_EQ_LAYOUT_DIR)/pass
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(ECO_EQ_BAD_DIR) && mkdir -p $(ECO_EQ_BAD_DIR)/in
	python3 scripts/strip_ports.py --netlist $(ECO_BASE_DIR)/final.v --port scan_out --output $(ECO_EQ_BAD_DIR)/in/net.v
	cp $(ECO_EQ_LAYOUT_DIR)/in/ref.v $(ECO_EQ_LAYOUT_DIR)/in/ref.v.boxes $(ECO_EQ_BAD_DIR)/in/
	cp -r $(ECO_EQ_LAYOUT_DIR)/in/stages $(ECO_EQ_BAD_DIR)/in/stages
	cp $(ECO_EQ_LAYOUT_DIR)/job.yaml $(ECO_EQ_BAD_DIR)/job.yaml
	@log=$(abspath $(FLOW_LOGS))/$(ECO_STEM)_eqcheck_bad_input_$(FLOW_RUN).log; \
	cd $(ECO_EQ_BAD_DIR) && eqcheck --config job.yaml > $$log 2>&1; status=$$?; \
	grep "Verdict" $$log; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $$log; then \
	  echo "eco-equivalence-bad-input: PASS, the $(ECO_BASE_RELEASE) netlist was refused against the patched RTL"; \
	else echo "eco-equivalence-bad-input: FAIL, eqcheck ended with $$status"; exit 1; fi
