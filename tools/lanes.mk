# testbench runs at other lane counts

LANES_COUNTS ?= 4 8
LANES_SOURCES ?= .
LANES_DIR ?= build/lanes
LANES_TIMEOUT ?= 120
LANES_THREADS ?= 4

.PHONY: lanes

# The simulator's -G reaches only the top, which is the testbench, so a
# configuration sets POWER_LANES of its dut instance. Probes bound into the top,
# playout and the power lanes print the value that each was built with, and a
# run that does not show it three times fails.
lanes:
	@mkdir -p $(LANES_DIR)

# list the sources
	@{ python3 scripts/design_files.py rtl | tr ' ' '\n'; \
	  (cd $(LANES_SOURCES) && ls models/cells/*.sv models/macros/*.sv); \
	  python3 scripts/design_files.py bench | tr ' ' '\n'; } | sed 's|^|$(LANES_SOURCES)/|' > $(LANES_DIR)/files.f
	@echo $(LANES_DIR)/lanes_probe.sv >> $(LANES_DIR)/files.f

# write the probes
	@printf '%s\n' \
	  'module lanes_probe #(parameter int LANES = 0) ();' \
	  '  initial $$display("lanes: %m has POWER_LANES %0d", LANES);' \
	  'endmodule' \
	  '' \
	  'bind roe_analyzer lanes_probe #(.LANES(POWER_LANES)) u_lanes_probe ();' \
	  'bind playout lanes_probe #(.LANES(POWER_LANES)) u_lanes_probe ();' \
	  'bind power_lanes lanes_probe #(.LANES(POWER_LANES)) u_lanes_probe ();' \
	  > $(LANES_DIR)/lanes_probe.sv

# run every entry at every lane count
	@passed=0; failed=0; start=$$SECONDS; \
	for lanes in $(LANES_COUNTS); do \
	  mkdir -p $(LANES_DIR)/lanes$$lanes; \
	  printf '%s\n' \
	    'config roe_analyzer_tb_lanes;' \
	    '  design work.roe_analyzer_tb;' \
	    "  instance roe_analyzer_tb.dut use #(.POWER_LANES($$lanes));" \
	    'endconfig' \
	    > $(LANES_DIR)/lanes$$lanes/config.sv; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr ' +=' '___'); \
	    log=$(LANES_DIR)/lanes$$lanes/run$$name.log; \
	    begin=$$SECONDS; \
	    timeout --kill-after=10 $(LANES_TIMEOUT) \
	      poppy sim -f $(LANES_DIR)/files.f $(LANES_DIR)/lanes$$lanes/config.sv \
	      --top roe_analyzer_tb_lanes --timescale 1ns/1ps --seed 1 \
	      --threads $(LANES_THREADS) --build-threads $(LANES_THREADS) \
	      $$args +period_ns=1 > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    first=$$(sed -n -E '/^(BENCH FAIL|ERROR)|error:/{/^ERROR/N;s/\n +/, /;p;q}' $$log); \
	    if [ $$status -eq 124 ]; then \
	      verdict="FAIL, timed out after $(LANES_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	      verdict="FAIL (exit $$status): $${first:-$$last}"; \
	    elif [ $$(grep -c "^lanes: .* has POWER_LANES $$lanes$$" $$log) -ne 3 ]; then \
	      verdict="FAIL, built with another lane count"; \
	    else \
	      verdict="pass"; \
	    fi; \
	    if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "lanes: $$lanes lanes, $$args: $$verdict ($$((SECONDS - begin)) s)"; \
	  done < <(python3 scripts/design_files.py plusargs); \
	done; \
	echo "lanes: $$((SECONDS - start)) s for all runs, logs in $(LANES_DIR)"; \
	echo "lanes: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
