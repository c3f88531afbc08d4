# Lock-step simulation against the RTL with its clock gates open

LOCKSTEP_SOURCES ?= .
LOCKSTEP_REFERENCE ?= .
LOCKSTEP_GATE_CELLS ?= $(wildcard models/cells/ICG*.sv)
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_TIMEOUT ?= 120
LOCKSTEP_THREADS ?= 4
LOCKSTEP_POPPY ?= poppy

.PHONY: lockstep lockstep-bad-input

# The bench drives the design under test, and a checker bound into it drives
# a renamed copy of the checkout's RTL, with every clock gate cell passing its
# clock, from the same pins and compares every register, array and output
# just after each clock edge.
lockstep:
	@rm -rf $(LOCKSTEP_DIR)
	@mkdir -p $(LOCKSTEP_DIR)/reference

# copy and rename the RTL, gates open
	@test -d $(LOCKSTEP_REFERENCE)/rtl || { echo "lockstep: FAIL, no rtl/ in $(LOCKSTEP_REFERENCE)"; exit 1; }
	@cp -r $(LOCKSTEP_REFERENCE)/rtl $(LOCKSTEP_DIR)/reference/
	@python3 scripts/lockstep.py copy --source $(LOCKSTEP_DIR)/reference --target $(LOCKSTEP_DIR)/reference_open \
	  --open-gates $(LOCKSTEP_GATE_CELLS) --keep-gates $(LOCKSTEP_LOAD_GATES) -- $(RTL_FILES)

# list the sources of both designs
	@test -d $(LOCKSTEP_SOURCES)/rtl || { echo "lockstep: FAIL, no rtl/ in $(LOCKSTEP_SOURCES)"; exit 1; }
	@{ python3 scripts/design_files.py rtl | tr ' ' '\n' | sed 's|^|$(abspath $(LOCKSTEP_SOURCES))/|'; \
	  ls $(abspath $(LOCKSTEP_SOURCES))/models/macros/*.sv; } > $(LOCKSTEP_DIR)/design_files.txt
	@{ cat $(LOCKSTEP_DIR)/reference_open/files.f; \
	  ls $(abspath $(LOCKSTEP_SOURCES))/models/macros/*.sv; } > $(LOCKSTEP_DIR)/reference_files.txt

# pair the registers and write the checker
	@python3 scripts/lockstep.py checker --design-files $(LOCKSTEP_DIR)/design_files.txt \
	  --reference-files $(LOCKSTEP_DIR)/reference_files.txt --cells $(LOCKSTEP_SOURCES)/models/cells/*.sv \
	  --open-gates $(LOCKSTEP_GATE_CELLS) --keep-gates $(LOCKSTEP_LOAD_GATES) --work $(LOCKSTEP_DIR)
	@{ cat $(LOCKSTEP_DIR)/design_files.txt; ls $(LOCKSTEP_SOURCES)/models/cells/*.sv; \
	  cat $(LOCKSTEP_DIR)/reference_open/files.f; \
	  python3 scripts/design_files.py bench | tr ' ' '\n'; echo $(LOCKSTEP_DIR)/lockstep.sv; } > $(LOCKSTEP_DIR)/files.f

# run every entry of the bench
	@passed=0; failed=0; start=$$SECONDS; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr ' +=' '___'); \
	  log=$(LOCKSTEP_DIR)/run$$name.log; \
	  begin=$$SECONDS; \
	  timeout --kill-after=10 $(LOCKSTEP_TIMEOUT) \
	    $(LOCKSTEP_POPPY) sim -f $(LOCKSTEP_DIR)/files.f --top roe_analyzer_tb --timescale 1ns/1ps --seed 1 \
	    --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) $$args +period_ns=1 > $$log 2>&1; \
	  status=$$?; \
	  difference=$$(grep -m 1 "^LOCKSTEP FAIL at" $$log); \
	  error=$$(grep -m 1 -E "^(ERROR|BENCH FAIL)|error:" $$log); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    verdict="FAIL, timed out after $(LOCKSTEP_TIMEOUT) s"; \
	  elif [ -n "$$difference" ]; then \
	    verdict="FAIL: $$difference"; \
	  elif [ $$status -ne 0 ]; then \
	    verdict="FAIL (exit $$status): $${error:-$$(tail -n 1 $$log)}"; \
	  elif ! grep -q "^lockstep: .* equal in [1-9][0-9]* checks$$" $$log; then \
	    verdict="FAIL, the run ended without the checker's summary: $$(tail -n 1 $$log)"; \
	  elif ! grep -q "^BENCH PASS$$" $$log; then \
	    verdict="FAIL, no difference but the bench failed: $${error:-$$(tail -n 1 $$log)}"; \
	  else \
	    verdict="pass, $$(grep -o "equal in [0-9]* checks" $$log)"; \
	  fi; \
	  if [ "$${verdict%%,*}" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "lockstep: $$args: $$verdict ($$((SECONDS - begin)) s)"; \
	done < <(python3 scripts/design_files.py plusargs); \
	echo "lockstep: $$((SECONDS - start)) s for all runs, logs in $(LOCKSTEP_DIR)"; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# A copy of the RTL with one register changed must stop with that register.
LOCKSTEP_BAD_PATCH ?= tests/cases/lockstep_window_unlock.patch
LOCKSTEP_BAD_REGISTER ?= roe_analyzer_tb.dut.u_reorder_manager.window_locked
LOCKSTEP_BAD_DIR := build/lockstep_bad

lockstep-bad-input:
	@rm -rf $(LOCKSTEP_BAD_DIR)
	@mkdir -p $(LOCKSTEP_BAD_DIR)/sources
	@cp -r rtl models $(LOCKSTEP_BAD_DIR)/sources/
	@echo "lockstep bad input: $(LOCKSTEP_BAD_PATCH), expecting $(LOCKSTEP_BAD_REGISTER)"
	@patch -s -p1 -d $(LOCKSTEP_BAD_DIR)/sources < $(LOCKSTEP_BAD_PATCH) \
	  || { echo "lockstep bad input: FAIL, the patch does not apply to rtl/"; exit 1; }
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_SOURCES=$(LOCKSTEP_BAD_DIR)/sources \
	     LOCKSTEP_DIR=$(LOCKSTEP_BAD_DIR)/run > $(LOCKSTEP_BAD_DIR)/lockstep.log 2>&1; then \
	  tail -n 3 $(LOCKSTEP_BAD_DIR)/lockstep.log; \
	  echo "lockstep bad input: FAIL, the lock-step run passed on the broken copy"; exit 1; \
	fi
	@grep "^lockstep: +test" $(LOCKSTEP_BAD_DIR)/lockstep.log
	@caught=$$(grep -c "^lockstep: +test.*: FAIL: LOCKSTEP FAIL at [0-9.]* ns: $(LOCKSTEP_BAD_REGISTER) differs" \
	  $(LOCKSTEP_BAD_DIR)/lockstep.log); \
	other=$$(grep "^lockstep: +test.*: FAIL" $(LOCKSTEP_BAD_DIR)/lockstep.log | grep -vc " $(LOCKSTEP_BAD_REGISTER) differs"); \
	if [ $$caught -eq 0 ] || [ $$other -ne 0 ]; then \
	  echo "lockstep bad input: FAIL, $$caught runs stopped at $(LOCKSTEP_BAD_REGISTER) and $$other failed otherwise"; \
	  exit 1; \
	fi; \
	echo "lockstep bad input: PASS, $$caught runs stopped at $(LOCKSTEP_BAD_REGISTER) and none failed otherwise"
