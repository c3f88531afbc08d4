# formal checks of the egress seek

FORMAL_DIR := $(abspath build/formal)
FORMAL_TIMEOUT ?= 3600

.PHONY: formal

# The entry 6 check must pass. The entry 35 check covers a state that is
# reachable, so it must fail with a trace, or the checks are not trusted.
formal:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: entry 6 bound, bounded from the end of a core reset"
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/bounded egress_seek.sby bounded > $(FORMAL_DIR)/bounded.log 2>&1; \
	  status=$$?; tail -n 3 $(FORMAL_DIR)/bounded.log; \
	  if [ $$status -ne 0 ]; then echo "formal: FAIL, entry 6 check returned $$status"; exit 1; fi
	@echo "formal: entry 35 bound stuck at 1, which must be reached"
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/entry35 egress_seek.sby entry35 > $(FORMAL_DIR)/entry35.log 2>&1; \
	  status=$$?; tail -n 3 $(FORMAL_DIR)/entry35.log; \
	  if [ $$status -ne 2 ] || ! grep -q "failed assertion egress_seek_check.no_stale_entry35" $(FORMAL_DIR)/entry35.log; then \
	    echo "formal: FAIL, entry 35 check returned $$status without its trace"; exit 1; fi
	@echo "formal: pass"
