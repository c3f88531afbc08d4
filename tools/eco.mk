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

# Equivalence of the ECO layout's netlist with rtl/ in functional mode, and
# the same proof of the netlist of the layout before, which must be refused.
# The synthesized netlist of rtl/ is proved by make eqcheck.
ECO_EQ_DIR = $(ECO_DIR)/eqcheck
ECO_EQ_BAD_DIR = $(ECO_DIR)/eqcheck_bad_input

.PHONY: eco-equivalence eco-equivalence-bad-input
eco-equivalence: $(ECO_EQ_DIR)/pass

# the reference of rtl/ without scan outputs and the job, in folder $(1)
define eco_eq_design
rm -rf $(1) && mkdir -p $(1)/in
$(GATESYN) ref --top roe_analyzer -G POWER_LANES=$(POWER_LANES) --remove-port scan_out $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
cp -r $(FLOW_DIR)/synth/stages $(1)/in/stages
sed '/^budget_wall_s/d' $(EQ_DIR)/job.yaml > $(1)/job.yaml
printf '%s\n' "constants: {scan_en: 0, scan_mode: 0}" "budget_wall_s: 1800" >> $(1)/job.yaml
endef

$(ECO_EQ_DIR)/pass: $(EQ_DIR)/pass $(ECO_DIR)/final.v $(RTL_FILES) scripts/strip_ports.py
	@mkdir -p $(FLOW_LOGS)
	$(call eco_eq_design,$(ECO_EQ_DIR))
	python3 scripts/strip_ports.py --netlist $(ECO_DIR)/final.v --port scan_out --output $(ECO_EQ_DIR)/in/net.v
	@log=$(abspath $(FLOW_LOGS))/$(ECO_STEM)_eqcheck_$(FLOW_RUN).log; \
	cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > $$log 2>&1; status=$$?; \
	grep -o "Verdict: [A-Z-]*" $$log | tail -n 1 | sed 's/^/eco-equivalence: /'; exit $$status
	touch $@

eco-equivalence-bad-input: $(EQ_DIR)/pass $(ECO_BASE_DIR)/final.v $(RTL_FILES) scripts/strip_ports.py
	@mkdir -p $(FLOW_LOGS)
	$(call eco_eq_design,$(ECO_EQ_BAD_DIR))
	python3 scripts/strip_ports.py --netlist $(ECO_BASE_DIR)/final.v --port scan_out --output $(ECO_EQ_BAD_DIR)/in/net.v
	@log=$(abspath $(FLOW_LOGS))/$(ECO_STEM)_eqcheck_bad_input_$(FLOW_RUN).log; \
	cd $(ECO_EQ_BAD_DIR) && eqcheck --config job.yaml > $$log 2>&1; status=$$?; \
	verdict=$$(grep -o "Verdict: [A-Z-]*" $$log | tail -n 1); echo "eco-equivalence-bad-input: $${verdict:-no verdict}"; \
	if [ $$status -eq 1 ] && [ "$$verdict" = "Verdict: NOT-EQUIVALENT" ]; then \
	  echo "eco-equivalence-bad-input: PASS, the release $(ECO_BASE_RELEASE) netlist was refused against rtl/"; \
	else echo "eco-equivalence-bad-input: FAIL, the proof ended with $$status"; exit 1; fi
