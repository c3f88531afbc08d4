# Pegmatite-RoE analyzer build
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
SIGNOFF_CONFIG := signoff/roe_analyzer.toml
THREADS ?= 8

RTL_FILES := $(shell python3 scripts/design_files.py rtl)

.PHONY: all help lint equivalence bench model ci signoff signoff-function signoff-placed signoff-early floorplan-check floorplan-check-bad-input clean

all: place

help:
	@echo "make lint          lint the RTL"
	@echo "make bench         run every testbench run in the four-state simulator"
	@echo "make lanes         run every testbench run at 4 and 8 power lanes"
	@echo "make lockstep      run every testbench run with the RTL, its clock gates open, in lock-step beside the RTL"
	@echo "make p1-test       cpri reset alone with idle flows, then one packet a flow must lock"
	@echo "make payload-link-test  playout reads across link boundaries, with a window that answers in one cycle"
	@echo "make seek-stop-test    egress seeks that must pass over a stale first-word mark at entry 6"
	@echo "make mutant-survivors  the unit test or lock-step run that catches each surviving mutant of the draw"
	@echo "make synth|floorplan|place   run the flow to that stage"
	@echo "make model         model-check the window protocol (outside CI)"
	@echo "make formal        check the egress seek bound of entry 6 (outside CI)"
	@echo "make eqcheck-1.2-bad-input  the release 1.2 equivalence on a broken 1.2 copy, which must differ"
	@echo "make ci            the checks that CI runs"
	@echo "make signoff       every stage to GDS and the whole sign-off"
	@echo "make views         the hand-off views under build/views"
	@echo "make broken-copies the clock gating checks on their broken copies"
	@echo "make census        tap chains of the short macro leads, hold cells at gated leaves"
	@echo "make tree-stages   each stage of every clock tree to its latest registers, both modes at SS"
	@echo "make own-checks    the project's own checks of the final layout, the chain order included"
	@echo "make release-1.2   rebuild and sign off release 1.2 from its release commit (outside CI)"
	@echo "make release-2.0   rebuild and sign off release 2.0 from its sign-off commit (outside CI)"

# lint
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module roe_analyzer $(RTL_FILES) models/cells/*.sv models/macros/*.sv

# checks that CI runs
ci:
	bash scripts/ci.sh

# sign-off groups that need only the sources
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# constraints and taps on the placed design
signoff-early: $(BUILD)/flow/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# placement, macros and supply connections of the placed design
signoff-placed: $(BUILD)/flow/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only placement,macros,grid -D layout=build/flow/place.def --out $(BUILD)/signoff/placed

# placed design against the floorplan and scan targets
floorplan-check: $(BUILD)/flow/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/flow/place.def --netlist $(BUILD)/flow/synth.v \
	  --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7

# the floorplan check must fail on a damaged layout
floorplan-check-bad-input: $(BUILD)/flow/place.def
	bash scripts/floorplan_bad_input.sh

include flow/releases.mk
include flow/flow.mk
ifneq ($(ECO_RELEASE),)
include flow/eco.mk
endif
include tools/scan_sim.mk
include tools/sim.mk
include tools/lanes.mk
# Gates that are the only load condition of their registers, which the
# lock-step reference keeps, because held open they would load in every cycle.
LOCKSTEP_LOAD_GATES := \
  ingress_fifo.u_side_gate ingress_fifo.u_output_gate \
  ingress_parser.u_header_gate ingress_parser.u_counter_gate \
  playout.u_played_gate playout.u_fillers_gate playout.u_misses_gate \
  reorder_manager.u_counter_gate reorder_manager.u_protocol_errors_gate \
  timebase.u_period_gate timing_checker.u_histogram_gate
include tools/lockstep.mk
include tools/p1_test.mk
include tools/unit_tests.mk
include scripts/mutant_survivors.mk
include scripts/own_checks.mk
include tools/census.mk
-include model/murphi/model.mk
include formal/formal.mk

# Broken copies of the clock gating, each failing the checks that cover it:
# a window gate without the cpri reset term (P1), and the ingress read gates
# on a not-empty flag computed ahead of the read (P2). The macro gate placed as
# a balanced sink (P3) is a bad input of the own checks.
.PHONY: broken-copies
broken-copies:
	$(MAKE) --no-print-directory p1-test-bad-input P1_BROKEN_PATCH=tests/cases/p1_gate_without_cpri_reset.patch
	$(MAKE) --no-print-directory lockstep-bad-input LOCKSTEP_BAD_PATCH=tests/cases/p1_gate_without_cpri_reset.patch \
	  LOCKSTEP_BAD_REGISTER='roe_analyzer_tb.dut.u_reorder_manager.window_\(locked\|late_head\)'
	$(MAKE) --no-print-directory lockstep-bad-input LOCKSTEP_BAD_PATCH=tests/cases/p2_registered_read_enable.patch \
	  LOCKSTEP_BAD_REGISTER='roe_analyzer_tb.dut.u_ingress_fifo.g_macro\[0\].u_regfile.u_macro.rdata_out'

# the scan shift simulation runs with the own checks on the final netlist
own-checks: scan-sim

clean:
	rm -rf $(BUILD)/*
