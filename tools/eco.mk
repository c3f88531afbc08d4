# roe_analyzer functional ECO: tool invocations

# synthesis of the patch source, by the flow's synthesis script
$(ECO_SYNTH): $(FLOW_INPUTS)/$(ECO_STEM)_synth.sha256
	@mkdir -p $(FLOW_LOGS) $(ECO_DIR)/synth
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) SYNTH_TOP=roe_analyzer \
	  POWER_LANES=$(POWER_LANES) SYNTH_SDC=constraints/roe_analyzer_func.sdc \
	  SYNTH_NETLIST=$@.new SYNTH_FILES="$(ECO_SOURCE_FILES)" \
	  $(GATESYN) --run-record $(ECO_DIR)/synth/run.json tools/synth.tcl > $(FLOW_LOGS)/$(ECO_STEM)_synth_$(FLOW_RUN).log 2>&1
	mv $@.new $@
	@grep -E "^cells|^area|worst slack" $(FLOW_LOGS)/$(ECO_STEM)_synth_$(FLOW_RUN).log

# Patch the routed database of the release before, then write the final
# database, netlist, DEF and GDS as a variant of the flow.
ECO_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

$(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(ECO_DIR)/final.v &: $(FLOW_INPUTS)/$(ECO_STEM)_layout.sha256 \
  $(MODE_SDCS)
	@mkdir -p $(ECO_RESULTS) $(FLOW_LOGS)
	rm -f $(ECO_RESULTS)/*
	cp $(ECO_BASE_DIR)/final.odb $(ECO_RESULTS)/$(ECO_BASE_NAME).odb
	cp $(ECO_BASE_DIR)/route.sdc $(ECO_RESULTS)/$(ECO_BASE_NAME).sdc
	ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) ECO_START_DB=$(ECO_BASE_NAME).odb ECO_START_SDC=$(ECO_BASE_NAME).sdc \
	  ECO_FILL_PREFIX=$(ECO_PREFIX)fill_ \
	  $(ECO_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=5_5_functional_eco \
	  > $(FLOW_LOGS)/$(ECO_STEM)_layout_$(FLOW_RUN).log 2>&1 || { grep -E "^eco:|ERROR|Error" $(FLOW_LOGS)/$(ECO_STEM)_layout_$(FLOW_RUN).log | tail -20; exit 1; }
	@grep -E "^eco:" $(FLOW_LOGS)/$(ECO_STEM)_layout_$(FLOW_RUN).log | grep -v "^eco: .* moved from \|placed at \|nets routed again: " || true
	cp $(ECO_RESULTS)/$(ECO_BASE_NAME).sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS_MAKE) do-finish do-gds > $(FLOW_LOGS)/$(ECO_STEM)_final_$(FLOW_RUN).log 2>&1
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
