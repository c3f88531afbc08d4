# testbench runs in the four-state simulator

POPPY ?= poppy
BENCH_DIR := build/bench

.PHONY: bench

# run every plusargs entry of design.json and require BENCH PASS as the last line
bench:
	@mkdir -p $(BENCH_DIR)
	@{ python3 scripts/design_files.py rtl | tr ' ' '\n'; ls models/cells/*.sv models/macros/*.sv; \
	  python3 scripts/design_files.py bench | tr ' ' '\n'; } > $(BENCH_DIR)/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr ' +=' '___'); \
	  $(POPPY) sim -f $(BENCH_DIR)/files.f --top roe_analyzer_tb --timescale 1ns/1ps --seed 1 $$args +period_ns=1 \
	    > $(BENCH_DIR)/run$$name.log 2>&1; \
	  last=$$(tail -n 1 $(BENCH_DIR)/run$$name.log); \
	  echo "bench: $$args: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < <(python3 scripts/design_files.py plusargs); \
	echo "bench: $$failed runs failed"; \
	[ $$failed -eq 0 ]

LATENCY_DIR := build/latency
LATENCY_RUNS ?= latency:10 latency:11 latency:20 latency:21 resets:6 resets:22 resets:23 resets:24 \
  reset_phase:7 reset_phase:25 reset_phase:26 reset_phase:27

.PHONY: latency-table

# the reset runs over four seeds each, tabulated by scripts/latency_table.py
latency-table:
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/*.log
	@{ python3 scripts/design_files.py rtl | tr ' ' '\n'; ls models/cells/*.sv models/macros/*.sv; \
	  python3 scripts/design_files.py bench | tr ' ' '\n'; } > $(LATENCY_DIR)/files.f
	@for run in $(LATENCY_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(POPPY) sim -f $(LATENCY_DIR)/files.f --top roe_analyzer_tb --timescale 1ns/1ps --seed 1 \
	    +test=$$test +seed=$$seed +period_ns=1 > $(LATENCY_DIR)/$$test-$$seed.log 2>&1; \
	  echo "latency table: $$test seed $$seed: $$(tail -n 1 $(LATENCY_DIR)/$$test-$$seed.log)"; \
	done
	@python3 scripts/latency_table.py $(LATENCY_DIR)/*.log > $(LATENCY_DIR)/latency_table.rst
	@cat $(LATENCY_DIR)/latency_table.rst
