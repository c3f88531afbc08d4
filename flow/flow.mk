# roe_analyzer flow targets

# Leave the including Makefile's default goal as it was.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_RUN := $(shell date +%Y%m%d-%H%M%S)
FLOW_RESULTS := $(FLOW_DIR)/orfs/results/asap7/roe_analyzer/base
FLOW_THREADS ?= 8
POWER_LANES ?= 3

RTL_FILES ?= rtl/roe_pkg.sv $(filter-out rtl/roe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_CONFIG := flow/config.mk
FLOORPLAN_SCRIPTS := $(FLOW_CONFIG) flow/dont_use.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_CONFIG) flow/scan_stitch.tcl flow/place_outputs.tcl

.PHONY: synth floorplan place flow-timing flow-picture
synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def
flow-timing: $(FLOW_DIR)/timing_func.rpt $(FLOW_DIR)/timing_shift.rpt
flow-picture: $(FLOW_DIR)/place.png

# copy the mode constraints
$(FLOW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# draw the placed design
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_DEF=$(FLOW_DIR)/place.def FLOW_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(FLOW_LOGS)/picture_$(FLOW_RUN).log 2>&1

include tools/flow.mk

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
