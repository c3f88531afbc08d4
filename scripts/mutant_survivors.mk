# Survivors of the mutant draw

# patch and the register at which the lock-step run must stop
MUTANT_LOCKSTEP_CASES ?= \
  tests/cases/mutant_12_period_first_reset.patch:roe_analyzer_tb.dut.u_timebase.period_first \
  tests/cases/mutant_26_entry_link_shift.patch:roe_analyzer_tb.dut.u_playout.entry_link \
  tests/cases/mutant_99_fresh_b_high.patch:roe_analyzer_tb.dut.u_ingress_parser.b_high

# patch, the unit test that must fail on it, and the failure text where it
# is not the test's own (underscores stand for spaces)
MUTANT_UNIT_CASES ?= \
  tests/cases/mutant_8_payload_read_flow.patch:payload-link \
  tests/cases/mutant_10_seek_bound.patch:seek-stop \
  tests/cases/mutant_90_found_index_bit.patch:seek-stop:read_as

# Caught by no own check: the lock-step run passes on it. Its patch must
# still apply, so that the record stays true to rtl/.
MUTANT_UNCAUGHT ?= \
  tests/cases/mutant_5_page_gate_reset.patch

MUTANT_DIR := build/mutant_survivors

.PHONY: mutant-survivors

mutant-survivors:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)

# apply the uncaught patches to a copy
	@failed=0; \
	for patch in $(MUTANT_UNCAUGHT); do \
	  name=$$(basename $$patch .patch); \
	  rm -rf $(MUTANT_DIR)/$$name; \
	  mkdir -p $(MUTANT_DIR)/$$name; \
	  cp -r rtl $(MUTANT_DIR)/$$name/; \
	  if patch -s -p1 -d $(MUTANT_DIR)/$$name < $$patch; then \
	    echo "mutant-survivors: $$name applies, listed as not caught"; \
	  else \
	    echo "mutant-survivors: $$name: FAIL, the patch does not apply to rtl/"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# run the unit test of each patch that one catches
	@start=$$SECONDS; caught=0; failed=0; \
	for entry in $(MUTANT_UNIT_CASES); do \
	  patch=$${entry%%:*}; \
	  test=$${entry#*:}; \
	  message=""; \
	  case $$test in *:*) message=$$(echo "$${test#*:}" | tr '_' ' '); test=$${test%%:*};; esac; \
	  name=$$(basename $$patch .patch); \
	  log=$(MUTANT_DIR)/$$name.log; \
	  begin=$$SECONDS; \
	  echo "mutant-survivors: $$name, $$test-test expected to fail"; \
	  if $(MAKE) --no-print-directory $$test-test-bad-input UNIT_BROKEN_PATCH=$$patch \
	       $${message:+UNIT_BROKEN_MESSAGE="$$message"} UNIT_DIR=$(MUTANT_DIR)/unit > $$log 2>&1; then \
	    caught=$$((caught + 1)); \
	    echo "mutant-survivors: $$name: caught, $$(grep "bad input: PASS" $$log | sed 's/.*PASS, //') ($$((SECONDS - begin)) s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    reason=$$(grep -m 1 "bad input: FAIL" $$log || tail -n 1 $$log); \
	    echo "mutant-survivors: $$name: FAIL, $${reason#*bad input: FAIL, } ($$((SECONDS - begin)) s)"; \
	  fi; \
	done; \
	echo "mutant-survivors: $$caught caught by unit tests, $$failed failed in $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ]

# run the lock-step check on each caught patch
	@start=$$SECONDS; caught=0; failed=0; \
	for entry in $(MUTANT_LOCKSTEP_CASES); do \
	  patch=$${entry%%:*}; \
	  register=$${entry#*:}; \
	  name=$$(basename $$patch .patch); \
	  log=$(MUTANT_DIR)/$$name.log; \
	  begin=$$SECONDS; \
	  echo "mutant-survivors: $$name, lock-step expected to stop at $$register"; \
	  if $(MAKE) --no-print-directory lockstep-bad-input LOCKSTEP_BAD_PATCH=$$patch \
	       LOCKSTEP_BAD_REGISTER=$$register > $$log 2>&1; then \
	    caught=$$((caught + 1)); \
	    echo "mutant-survivors: $$name: caught, $$(grep -m 1 "^lockstep: +test.*LOCKSTEP FAIL" $$log \
	      | sed 's/.*LOCKSTEP FAIL at \([0-9.]*\) ns.*/first at \1 ns/') ($$((SECONDS - begin)) s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    reason=$$(grep -m 1 "^lockstep bad input: FAIL" $$log || tail -n 1 $$log); \
	    echo "mutant-survivors: $$name: FAIL, $${reason#lockstep bad input: FAIL, } ($$((SECONDS - begin)) s)"; \
	  fi; \
	done; \
	echo "mutant-survivors: $$caught caught, $$failed failed in $$((SECONDS - start)) s, logs in $(MUTANT_DIR)"; \
	[ $$failed -eq 0 ] && [ $$caught -gt 0 ]
