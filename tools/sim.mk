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
