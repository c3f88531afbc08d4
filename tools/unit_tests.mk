# Unit tests beside the testbench

UNIT_TESTS := payload-link seek-stop
UNIT_SOURCES ?= .
UNIT_DIR ?= build/unit
UNIT_TIMEOUT ?= 60
UNIT_THREADS ?= 4
UNIT_POPPY ?= poppy

# playout against stand-ins of the window, the stores and the lanes
payload_link_TOP := payload_link_tb
payload_link_RESULT := PAYLOAD LINK
payload_link_FILES := rtl/roe_pkg.sv models/cells/ICGx2_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/playout.sv
payload_link_TEST := tests/payload_link/payload_link_tb.sv
payload_link_BROKEN_PATCH := tests/cases/mutant_8_payload_read_flow.patch
payload_link_BROKEN_MESSAGE := payload read of flow

# the egress FIFO alone, on both clocks
seek_stop_TOP := seek_stop_tb
seek_stop_RESULT := SEEK STOP
seek_stop_FILES := rtl/roe_pkg.sv models/cells/ICGx2_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/sync_cell.sv \
  models/macros/fakeregfile_64x64.sv rtl/sram_regfile_64x64.sv rtl/egress_fifo.sv
seek_stop_TEST := tests/seek_stop/seek_stop_tb.sv
seek_stop_BROKEN_PATCH := tests/cases/mutant_10_seek_bound.patch
seek_stop_BROKEN_MESSAGE := found a word, expected nothing

unit = $($(subst -,_,$*)_$(1))
broken = $(or $(UNIT_BROKEN_$(1)),$(call unit,BROKEN_$(1)))

.PHONY: $(UNIT_TESTS:%=%-test) $(UNIT_TESTS:%=%-test-bad-input)

# run one test and require its PASS line as the last line
$(UNIT_TESTS:%=%-test): %-test:
	@mkdir -p $(UNIT_DIR)/$*
	@test -d $(UNIT_SOURCES)/rtl || { echo "$*-test: FAIL, no rtl/ in $(UNIT_SOURCES)"; exit 1; }
	@{ for file in $(call unit,FILES); do echo $(UNIT_SOURCES)/$$file; done; echo $(call unit,TEST); } > $(UNIT_DIR)/$*/files.f
	@echo "$*-test: sources from $(UNIT_SOURCES), log in $(UNIT_DIR)/$*/run.log"
	@timeout --kill-after=10 $(UNIT_TIMEOUT) \
	  $(UNIT_POPPY) sim -f $(UNIT_DIR)/$*/files.f --top $(call unit,TOP) --timescale 1ns/1ps --seed 1 \
	  --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) > $(UNIT_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	grep -E "^\[|^$(call unit,RESULT) " $(UNIT_DIR)/$*/run.log; \
	last=$$(tail -n 1 $(UNIT_DIR)/$*/run.log); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "$*-test: FAIL, timed out after $(UNIT_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ "$$last" != "$(call unit,RESULT) PASS" ]; then \
	  echo "$*-test: FAIL (exit $$status): $$(grep -m 1 -E '^$(call unit,RESULT) FAIL|error' $(UNIT_DIR)/$*/run.log || echo "$${last:-no output}")"; \
	  exit 1; \
	fi; \
	echo "$*-test: PASS"

# A copy of the RTL with the test's mutant must fail with its message.
# UNIT_BROKEN_PATCH and UNIT_BROKEN_MESSAGE give another broken copy.
$(UNIT_TESTS:%=%-test-bad-input): %-test-bad-input:
	@rm -rf $(UNIT_DIR)/$*_bad
	@mkdir -p $(UNIT_DIR)/$*_bad/sources
	@cp -r rtl models $(UNIT_DIR)/$*_bad/sources/
	@echo "$*-test bad input: $(call broken,PATCH), expecting \"$(call broken,MESSAGE)\""
	@patch -s -p1 -d $(UNIT_DIR)/$*_bad/sources < $(call broken,PATCH) \
	  || { echo "$*-test bad input: FAIL, the patch does not apply to rtl/"; exit 1; }
	@if $(MAKE) --no-print-directory $*-test UNIT_SOURCES=$(UNIT_DIR)/$*_bad/sources UNIT_DIR=$(UNIT_DIR)/$*_bad/run \
	     > $(UNIT_DIR)/$*_bad/test.log 2>&1; then \
	  tail -n 2 $(UNIT_DIR)/$*_bad/test.log; \
	  echo "$*-test bad input: FAIL, the test passed on the broken copy"; exit 1; \
	fi
	@grep -m 3 "^$(call unit,RESULT) FAIL at" $(UNIT_DIR)/$*_bad/test.log; grep "^$*-test: " $(UNIT_DIR)/$*_bad/test.log
	@caught=$$(grep -c "^$(call unit,RESULT) FAIL at .*$(call broken,MESSAGE)" $(UNIT_DIR)/$*_bad/test.log); \
	if [ $$caught -eq 0 ]; then \
	  echo "$*-test bad input: FAIL, the test failed without \"$(call broken,MESSAGE)\""; exit 1; \
	fi; \
	echo "$*-test bad input: PASS, $$caught failures with \"$(call broken,MESSAGE)\""
