# roe_analyzer flow targets

# Leave the including Makefile's default goal as it was.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_RUN := $(shell date +%Y%m%d-%H%M%S)
FLOW_RESULTS := $(FLOW_DIR)/orfs/results/asap7/roe_analyzer/base
FLOW_REPORTS := $(FLOW_DIR)/orfs/reports/asap7/roe_analyzer/base
FLOW_THREADS ?= 8
POWER_LANES ?= 3

RTL_FILES ?= rtl/roe_pkg.sv $(filter-out rtl/roe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_CONFIG := flow/config.mk
FLOW_INPUTS := $(FLOW_DIR)/inputs
MODE_SDCS := $(FLOW_DIR)/roe_analyzer_func.sdc $(FLOW_DIR)/roe_analyzer_shift.sdc
FLOORPLAN_SCRIPTS := $(FLOW_CONFIG) flow/dont_use.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_CONFIG) flow/scan_stitch.tcl flow/place_outputs.tcl
CTS_SCRIPTS := $(FLOW_CONFIG) flow/parasitics.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/modes.tcl flow/scan_restitch.tcl
ROUTE_SCRIPTS := $(FLOW_CONFIG) flow/parasitics.tcl flow/global_route.tcl flow/modes.tcl $(MODE_SDCS)
ECO_SCRIPTS := $(FLOW_CONFIG) flow/eco.tcl flow/modes.tcl $(MODE_SDCS)
FINAL_SCRIPTS := $(FLOW_CONFIG) flow/parasitics.tcl flow/final_report.tcl
SIGNOFF_CONFIG ?= signoff/roe_analyzer.toml
# the shipped layout and the flow that placed it: the flow's own unless a
# functional ECO release names others (flow/releases.mk)
SHIPPED_LAYOUT ?= $(FLOW_DIR)
SHIPPED_TARGET ?= final
SHIPPED_FLOW ?= $(FLOW_DIR)

.PHONY: synth floorplan place cts grt route eco final flow-timing flow-picture signoff-run signoff-timing
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
flow-timing: $(FLOW_DIR)/timing_func.rpt $(FLOW_DIR)/timing_shift.rpt
flow-picture: $(FLOW_DIR)/place.png

# Each stage's inputs are recorded by content in FLOW_INPUTS. A record is
# rewritten only when its content changes, so a stage reruns only then, and
# a touched file alone reruns nothing.
FLOW_FORCE:

$(FLOW_INPUTS)/%.sha256: FLOW_FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FLOW_FORCE,$^)); echo "POWER_LANES=$(POWER_LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

$(FLOW_INPUTS)/synth.sha256: $(RTL_FILES) constraints/roe_analyzer_func.sdc tools/synth.tcl
$(FLOW_INPUTS)/synth_odb.sha256: $(FLOW_DIR)/synth.v $(MODE_SDCS) $(FLOW_CONFIG)
$(FLOW_INPUTS)/floorplan.sha256: $(FLOW_DIR)/synth.odb $(FLOORPLAN_SCRIPTS)
$(FLOW_INPUTS)/place.sha256: $(FLOW_DIR)/floorplan.odb $(PLACE_SCRIPTS)
$(FLOW_INPUTS)/cts.sha256: $(FLOW_DIR)/place.odb $(MODE_SDCS) $(CTS_SCRIPTS)
$(FLOW_INPUTS)/grt.sha256: $(FLOW_DIR)/cts.odb $(ROUTE_SCRIPTS)
$(FLOW_INPUTS)/route.sha256: $(FLOW_DIR)/grt.odb $(ROUTE_SCRIPTS)
$(FLOW_INPUTS)/eco.sha256: $(FLOW_DIR)/route.odb $(ECO_SCRIPTS)
$(FLOW_INPUTS)/final.sha256: $(FLOW_DIR)/eco.odb $(FINAL_SCRIPTS)

# copy the mode constraints
$(FLOW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# draw the placed design
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_DEF=$(FLOW_DIR)/place.def FLOW_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(FLOW_LOGS)/picture_$(FLOW_RUN).log 2>&1

# draw the routed design
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$(abspath $@) FLOW_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(FLOW_LOGS)/picture_final_$(FLOW_RUN).log 2>&1

# The project's own checks run after the sign-off, never beside it, since a
# whole sign-off takes most of the memory.
.NOTPARALLEL: signoff
signoff: signoff-run own-checks

# The sign-off reads the synthesis of rtl/ as files.synth.
signoff-run: $(SHIPPED_TARGET) $(FLOW_DIR)/synth.v
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --out build/signoff/roe_analyzer

# timing, limits and trees of the final layout, between layouts
signoff-timing: $(SHIPPED_TARGET)
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --only slack,electrical,clocks --out build/signoff/timing

# hand-off views
# Each mode and corner gets its own timing view and its own SDC, with the
# clock arrivals that the port budgets count from written in as numbers.
VIEWS_DIR := build/views
VIEWS_TIMING := build/views_timing
VIEWS_LOGS := $(VIEWS_TIMING)/logs
VIEWS_LAYOUT := $(SHIPPED_LAYOUT)
VIEWS_SIGNOFF := build/signoff/roe_analyzer
SIGNOFF_PARASITICS := $(VIEWS_SIGNOFF)/parasitics
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast typical
VIEWS_SCENES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),constraints/roe_analyzer_$(mode).sdc)
VIEWS_KIT := $(FLOW_HOME)/platforms/asap7
VIEWS_CELL_LEFS := $(foreach flavor,L R SL,$(VIEWS_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

VIEWS_LIBS := $(foreach scene,$(VIEWS_SCENES),$(VIEWS_DIR)/roe_analyzer_$(scene).lib)
VIEWS_SDCS := $(foreach scene,$(VIEWS_SCENES),$(VIEWS_DIR)/roe_analyzer_$(scene).sdc)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/roe_analyzer_$(corner).spef)
VIEWS := $(VIEWS_DIR)/roe_analyzer.gds $(VIEWS_DIR)/roe_analyzer.lef $(VIEWS_LIBS) $(VIEWS_DIR)/roe_analyzer.v \
  $(VIEWS_SPEFS) $(VIEWS_SDCS)
VIEWS_MODEL_SDCS := $(foreach scene,$(VIEWS_SCENES),$(VIEWS_TIMING)/roe_analyzer_$(scene)_model.sdc)
VIEWS_RECORDS := $(foreach kind,driven undriven handoff model,$(foreach scene,$(VIEWS_SCENES),$(VIEWS_TIMING)/$(scene).$(kind).txt))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: views views-bad-input integration-doc
views: $(VIEWS) $(VIEWS_RECORDS) $(VIEWS_MODEL_SDCS)
	@for view in $(VIEWS); do \
	  if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
	  echo "views: $$view, $$(stat -c %s $$view) bytes"; \
	done
	@echo "views: reading the timing views back, each in a session of its own"
	@mkdir -p $(VIEWS_LOGS)
	@for lib in $(VIEWS_LIBS); do \
	  log=$(VIEWS_LOGS)/readback_$$(basename $$lib .lib).log; \
	  VIEWS_STEP=readback VIEWS_LEF=$(VIEWS_DIR)/roe_analyzer.lef VIEWS_LIBS=$$lib \
	    sta -no_init -no_splash -exit flow/views.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep "^views: .*read back" $$log; \
	  if grep -E "Error|Warning" $$log; then exit 1; fi; \
	done
	@echo "views: checking that no SDC reads or sources another file"
	@python3 scripts/views_check.py standalone $(VIEWS_DIR) $(VIEWS_MODEL_SDCS) > $(VIEWS_LOGS)/standalone.log \
	  || { cat $(VIEWS_LOGS)/standalone.log; exit 1; }
	@tail -1 $(VIEWS_LOGS)/standalone.log
	@echo "views: timing each written SDC against the constraints it came from"
	@status=0; for scene in $(VIEWS_SCENES); do \
	  for pair in driven:handoff undriven:model; do \
	    set -- $$(echo $$pair | tr : ' '); log=$(VIEWS_LOGS)/compare_$$scene.$$2.log; \
	    python3 scripts/views_check.py compare --reference $(VIEWS_TIMING)/$$scene.$$1.txt \
	      --candidate $(VIEWS_TIMING)/$$scene.$$2.txt > $$log || { cat $$log; status=1; }; \
	    tail -1 $$log; \
	  done; \
	done; exit $$status
	@python3 scripts/views_check.py drivers --folder $(VIEWS_TIMING) $(filter %_fast,$(VIEWS_SCENES))

# Feed each check of the views a damaged input, which it must refuse: an
# SDC that sources a file, one that opens a file, and a record whose MAC
# input hold moved by 5 ps.
VIEWS_BAD := $(VIEWS_TIMING)/bad
views-bad-input: $(VIEWS_DIR)/roe_analyzer_func_fast.sdc $(VIEWS_TIMING)/func_fast.driven.txt
	@mkdir -p $(VIEWS_BAD)
	@{ cat $(VIEWS_DIR)/roe_analyzer_func_fast.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(VIEWS_BAD)/sources.sdc
	@{ cat $(VIEWS_DIR)/roe_analyzer_func_fast.sdc; echo "set arrival [read [open arrivals.txt]]"; } > $(VIEWS_BAD)/opens.sdc
	@awk '$$1 == "port" && $$2 == "mac" { $$7 = $$7 + 5 } { print }' $(VIEWS_TIMING)/func_fast.driven.txt > $(VIEWS_BAD)/moved.txt
	@status=0; \
	for sdc in sources opens; do \
	  if python3 scripts/views_check.py standalone $(VIEWS_BAD)/$$sdc.sdc > $(VIEWS_BAD)/$$sdc.log; then \
	    echo "views-bad-input: FAIL, $$sdc.sdc passed the standalone check"; status=1; \
	  else echo "views-bad-input: PASS, $$sdc.sdc refused: $$(grep -m1 'line ' $(VIEWS_BAD)/$$sdc.log | sed 's/^views_check: *//')"; fi; \
	done; \
	if python3 scripts/views_check.py compare --reference $(VIEWS_TIMING)/func_fast.driven.txt \
	    --candidate $(VIEWS_BAD)/moved.txt > $(VIEWS_BAD)/moved.log; then \
	  echo "views-bad-input: FAIL, the moved record passed the comparison"; status=1; \
	else echo "views-bad-input: PASS, moved.txt refused: $$(grep -m1 'moved by' $(VIEWS_BAD)/moved.log | sed 's/^views_check: *//')"; fi; \
	exit $$status

# floorplan picture of the shipped layout for the README
# clock gating estimate from the workload run of the release 1.2 sign-off,
# which make release-1.2 leaves in its own build folder
GATING_SIGNOFF ?= $(RELEASE_1_2_DIR)/build/signoff/roe_analyzer_eco_1_2
GATING_RUN ?= run 16
.PHONY: gating-estimate
gating-estimate: scripts/gating_estimate.py doc/clock_gating_plan.txt $(FLOW_DIR)/synth.v
	@mkdir -p build
	python3 scripts/gating_estimate.py --signoff $(GATING_SIGNOFF) --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --run "$(GATING_RUN)" --plan doc/clock_gating_plan.txt --netlist $(FLOW_DIR)/synth.v \
	  --output doc/clock_gating_estimate.rst --summary build/gating_estimate.json

.PHONY: layout-picture
layout-picture: $(VIEWS_LAYOUT)/final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(VIEWS_LAYOUT)/final.def --output doc/layout.png

# copy the layout and netlist
$(VIEWS_DIR)/roe_analyzer.gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# The rule of final.gds writes final.v and final.odb too.
$(VIEWS_DIR)/roe_analyzer.v: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(dir $@)
	cp $(VIEWS_LAYOUT)/final.v $@
	@grep -q "output .*scan_out" $@ || { echo "views: $@ has no scan outputs"; exit 1; }

# Copy sign-off's parasitics, which must be newer than the layout.
$(VIEWS_DIR)/roe_analyzer_slow.spef: $(SIGNOFF_PARASITICS)/SS.spef $(VIEWS_LAYOUT)/final.gds
$(VIEWS_DIR)/roe_analyzer_fast.spef: $(SIGNOFF_PARASITICS)/FF.spef $(VIEWS_LAYOUT)/final.gds
$(VIEWS_DIR)/roe_analyzer_typical.spef: $(SIGNOFF_PARASITICS)/TT.spef $(VIEWS_LAYOUT)/final.gds
$(VIEWS_SPEFS):
	@mkdir -p $(dir $@)
	@if [ $< -ot $(VIEWS_LAYOUT)/final.gds ]; then echo "views: $< is older than the layout, run make signoff-run"; exit 1; fi
	cp $< $@

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "views: $@ is missing, run make signoff-run"
	@exit 1

# Drop the port drivers from the mode constraints for the timing views, since
# write_timing_model counts the clock port's driver into every arc. The
# arrivals measured without them go into the constraints that the views are
# written from.
$(VIEWS_TIMING)/roe_analyzer_%_undriven.sdc: constraints/roe_analyzer_%.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

# Write the clock arrivals of each mode and corner into its constraints:
# with the sign-off drivers for hand-off, without them for the timing views.
$(VIEWS_DIR)/roe_analyzer_%.sdc: $(VIEWS_TIMING)/%.driven.txt $(VIEWS_CONSTRAINTS) scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py --constraints constraints/roe_analyzer_$(call view_mode,$*).sdc \
	  --record $< --output $@

$(VIEWS_TIMING)/roe_analyzer_%_model.sdc: $(VIEWS_TIMING)/%.undriven.txt $(VIEWS_CONSTRAINTS) scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py --no-driver --constraints constraints/roe_analyzer_$(call view_mode,$*).sdc \
	  --record $< --output $@

# figures of the integration notes
INTEGRATION_RUN ?=
INTEGRATION_FIGURES := doc/integration_figures.rst
INTEGRATION_SCAN_LOG := build/scan/scan_sim.log
integration-doc: views scripts/integration_figures.py scripts/views_check.py signoff/roe_analyzer.limits.toml
	@if [ -z "$(INTEGRATION_RUN)" ]; then \
	  echo "integration-doc: set INTEGRATION_RUN to the number of the run of the layout"; exit 1; fi
	python3 scripts/integration_figures.py --run $(INTEGRATION_RUN) --timing $(VIEWS_TIMING) \
	  --abstract $(VIEWS_DIR)/roe_analyzer.lef --netlist $(VIEWS_DIR)/roe_analyzer.v --gds $(VIEWS_DIR)/roe_analyzer.gds \
	  --lef $(VIEWS_CELL_LEFS) --tech-lef $(VIEWS_KIT)/lef/asap7_tech_1x_201209.lef \
	  --signoff $(VIEWS_SIGNOFF) --limits signoff/roe_analyzer.limits.toml --scan-log $(INTEGRATION_SCAN_LOG) \
	  --output $(INTEGRATION_FIGURES)

include tools/flow.mk

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
