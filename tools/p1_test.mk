# Lock after a cpri reset alone, a test beside the testbench

P1_SOURCES ?= .
P1_DIR ?= build/p1
P1_TIMEOUT ?= 60
P1_THREADS ?= 4
P1_POPPY ?= poppy

.PHONY: p1-test p1-test-bad-input

p1-test:
	@mkdir -p $(P1_DIR)
	@test -d $(P1_SOURCES)/rtl || { echo "p1-test: FAIL, no rtl/ in $(P1_SOURCES)"; exit 1; }
	@{ python3 scripts/design_files.py rtl | tr ' ' '\n' | sed 's|^|$(P1_SOURCES)/|'; \
	  ls $(P1_SOURCES)/models/cells/*.sv $(P1_SOURCES)/models/macros/*.sv; \
	  echo tb/packet_pkg.sv; echo tb/roe_model_pkg.sv; echo tests/p1/p1_cpri_reset_tb.sv; } > $(P1_DIR)/files.f
	@echo "p1-test: sources from $(P1_SOURCES), log in $(P1_DIR)/p1.log"
	@timeout --kill-after=10 $(P1_TIMEOUT) \
	  $(P1_POPPY) sim -f $(P1_DIR)/files.f --top p1_cpri_reset_tb --timescale 1ns/1ps --seed 1 \
	  --threads $(P1_THREADS) --build-threads $(P1_THREADS) > $(P1_DIR)/p1.log 2>&1; \
	status=$$?; \
	grep -E "^\[|^P1 " $(P1_DIR)/p1.log; \
	last=$$(tail -n 1 $(P1_DIR)/p1.log); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "p1-test: FAIL, timed out after $(P1_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ "$$last" != "P1 PASS" ]; then \
	  echo "p1-test: FAIL (exit $$status): $$(grep -m 1 -E '^P1 FAIL|error' $(P1_DIR)/p1.log || echo "$$last")"; exit 1; \
	fi; \
	echo "p1-test: PASS"

# A copy of the RTL whose window table stays locked through a cpri reset must
# fail with the lock message. Another broken copy can be given as a patch.
P1_BROKEN_PATCH ?= tests/cases/p1_cpri_reset_unlock.patch
P1_BROKEN_MESSAGE ?= was not taken as a LOCK
P1_BAD_DIR := build/p1_bad

p1-test-bad-input:
	@rm -rf $(P1_BAD_DIR)
	@mkdir -p $(P1_BAD_DIR)/sources
	@cp -r rtl models $(P1_BAD_DIR)/sources/
	@echo "p1-test bad input: $(P1_BROKEN_PATCH), expecting \"$(P1_BROKEN_MESSAGE)\""
	@patch -s -p1 -d $(P1_BAD_DIR)/sources < $(P1_BROKEN_PATCH) \
	  || { echo "p1-test bad input: FAIL, the patch does not apply to rtl/"; exit 1; }
	@if $(MAKE) --no-print-directory p1-test P1_SOURCES=$(P1_BAD_DIR)/sources P1_DIR=$(P1_BAD_DIR)/run \
	     > $(P1_BAD_DIR)/p1_test.log 2>&1; then \
	  tail -n 2 $(P1_BAD_DIR)/p1_test.log; \
	  echo "p1-test bad input: FAIL, the test passed on the broken copy"; exit 1; \
	fi
	@grep "^P1 FAIL\|^p1-test: " $(P1_BAD_DIR)/p1_test.log
	@caught=$$(grep -c "^P1 FAIL at .*$(P1_BROKEN_MESSAGE)" $(P1_BAD_DIR)/p1_test.log); \
	if [ $$caught -eq 0 ]; then \
	  echo "p1-test bad input: FAIL, the test failed without \"$(P1_BROKEN_MESSAGE)\""; exit 1; \
	fi; \
	echo "p1-test bad input: PASS, $$caught flows failed with \"$(P1_BROKEN_MESSAGE)\""
