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
CTS_SCRIPTS := $(FLOW_CONFIG) flow/parasitics.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/modes.tcl
ROUTE_SCRIPTS := $(FLOW_CONFIG) flow/parasitics.tcl flow/global_route.tcl flow/modes.tcl $(MODE_SDCS)
ECO_SCRIPTS := $(FLOW_CONFIG) flow/eco.tcl flow/modes.tcl $(MODE_SDCS)
FINAL_SCRIPTS := $(FLOW_CONFIG) flow/parasitics.tcl flow/final_report.tcl
SIGNOFF_CONFIG ?= signoff/roe_analyzer.toml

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

# Sign-off runs after every stage, and the project's own checks after it. The
# two never run side by side, since a whole sign-off takes most of the memory.
.NOTPARALLEL: signoff
signoff: signoff-run own-checks

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --out build/signoff/roe_analyzer

# timing, limits and trees of the final layout, between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --only slack,electrical,clocks --out build/signoff/timing

# hand-off views
VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CORNERS := slow fast typical
VIEWS_MODEL_SDC := $(VIEWS_DIR)/model/roe_analyzer_func.sdc
SIGNOFF_PARASITICS := build/signoff/roe_analyzer/parasitics
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/roe_analyzer_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/roe_analyzer_$(corner).spef)
VIEWS := $(VIEWS_DIR)/roe_analyzer.gds $(VIEWS_DIR)/roe_analyzer.lef $(VIEWS_LIBS) $(VIEWS_DIR)/roe_analyzer.v \
  $(VIEWS_SPEFS) $(VIEWS_DIR)/roe_analyzer_func.sdc $(VIEWS_DIR)/roe_analyzer_shift.sdc

.PHONY: views
views: $(VIEWS)
	@for view in $(VIEWS); do \
	  if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
	  echo "views: $$view, $$(stat -c %s $$view) bytes"; \
	done
	@echo "views: reading the timing views back"
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_STEP=readback VIEWS_LEF=$(VIEWS_DIR)/roe_analyzer.lef VIEWS_LIBS="$(VIEWS_LIBS)" \
	  sta -no_init -no_splash -exit flow/views.tcl > $(VIEWS_LOGS)/readback.log 2>&1 \
	  || { cat $(VIEWS_LOGS)/readback.log; exit 1; }
	@grep "^views:" $(VIEWS_LOGS)/readback.log
	@if grep -E "Error|Warning" $(VIEWS_LOGS)/readback.log; then exit 1; fi

# copy the layout, netlist and mode constraints
$(VIEWS_DIR)/roe_analyzer.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# The rule of final.gds writes final.v and final.odb too.
$(VIEWS_DIR)/roe_analyzer.v: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/final.v $@
	@grep -q "output .*scan_out" $@ || { echo "views: $@ has no scan outputs"; exit 1; }

$(VIEWS_DIR)/roe_analyzer_%.sdc: constraints/roe_analyzer_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Take the driving cells out of the constraints that the timing views are
# written from, since write_timing_model counts the clock port's driver into
# every arc.
$(VIEWS_MODEL_SDC): constraints/roe_analyzer_func.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

# Copy sign-off's parasitics, which must be newer than the layout.
$(VIEWS_DIR)/roe_analyzer_slow.spef: $(SIGNOFF_PARASITICS)/SS.spef $(FLOW_DIR)/final.gds
$(VIEWS_DIR)/roe_analyzer_fast.spef: $(SIGNOFF_PARASITICS)/FF.spef $(FLOW_DIR)/final.gds
$(VIEWS_DIR)/roe_analyzer_typical.spef: $(SIGNOFF_PARASITICS)/TT.spef $(FLOW_DIR)/final.gds
$(VIEWS_SPEFS):
	@mkdir -p $(dir $@)
	@if [ $< -ot $(FLOW_DIR)/final.gds ]; then echo "views: $< is older than the layout, run make signoff-run"; exit 1; fi
	cp $< $@

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "views: $@ is missing, run make signoff-run"
	@exit 1

include tools/flow.mk

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
