# Macro leads and gated scan links: tool invocations

CENSUS_DIR := build/census
CENSUS_THREADS ?= 4
CENSUS_FLOW ?= $(SHIPPED_FLOW)
CENSUS_LAYOUT ?= $(SHIPPED_LAYOUT)/final.odb
CENSUS_CHAINS ?= $(CENSUS_FLOW)/scan_chains.txt
CENSUS_SPEF ?= $(OWN_SIGNOFF_DIR)/parasitics/FF.spef
CENSUS_HOLD_CELLS ?= $(OWN_DIR)/hold_cells.csv
CENSUS_SESSION = $(OWN_LAYPNR) -no_init -threads $(CENSUS_THREADS) -exit scripts/clock_census.tcl

census_inputs = CENSUS_LAYOUT=$(CENSUS_LAYOUT) CENSUS_LEFS="$(OWN_LEFS)" CENSUS_LIBS="$(OWN_LIBS_fast)" \
  CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_HOLD_CELLS=$(CENSUS_HOLD_CELLS)

.PHONY: census census-bad-input

# shift first, for its arrivals, then func for both tables
census:
	@mkdir -p $(CENSUS_DIR)
	@for mode in shift func; do \
	  echo "census: $$mode at the fast corner, $(CENSUS_LAYOUT)"; \
	  CENSUS_MODE=$$mode CENSUS_DIR=$(CENSUS_DIR) CENSUS_SDC=constraints/roe_analyzer_$$mode.sdc \
	    CENSUS_CHAINS=$(CENSUS_CHAINS) CENSUS_SHIFT_ARRIVALS=$(CENSUS_DIR)/shift_arrivals.txt $(census_inputs) \
	    $(CENSUS_SESSION) > $(CENSUS_DIR)/census_$$mode.log 2>&1; status=$$?; \
	  grep "^clock_census: " $(CENSUS_DIR)/census_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_census: $$mode PASS" $(CENSUS_DIR)/census_$$mode.log; then \
	    echo "census: FAIL in $$mode"; exit 1; fi; \
	done
	@echo "census: PASS, $(CENSUS_DIR)/macro_leads.txt and $(CENSUS_DIR)/gated_links.txt"

# A chain file naming a flop that the layout lacks must stop the census.
census-bad-input:
	@mkdir -p $(CENSUS_DIR)/bad
	@test -r $(CENSUS_CHAINS) || { echo "census bad input: FAIL, cannot read $(CENSUS_CHAINS)"; exit 1; }
	@awk '!done && /^  / { print "  u_missing.ghost_flop$$_DFF_P_"; done = 1; next } { print }' \
	  $(CENSUS_CHAINS) > $(CENSUS_DIR)/bad/scan_chains.txt
	@echo "bad input: $(CENSUS_DIR)/bad/scan_chains.txt names u_missing.ghost_flop\$$_DFF_P_"
	@if CENSUS_MODE=shift CENSUS_DIR=$(CENSUS_DIR)/bad CENSUS_SDC=constraints/roe_analyzer_shift.sdc \
	     CENSUS_CHAINS=$(CENSUS_DIR)/bad/scan_chains.txt CENSUS_SHIFT_ARRIVALS=/dev/null $(census_inputs) \
	     $(CENSUS_SESSION) > $(CENSUS_DIR)/bad/census.log 2>&1; then \
	  echo "census bad input: FAIL, it passed"; exit 1; \
	fi; \
	grep "^clock_census: .*not in the layout" $(CENSUS_DIR)/bad/census.log && echo "census bad input: PASS, it failed"

# stages of each tree to its latest free and gated register, both modes at
# the slow corner
TREE_STAGES_SPEF ?= $(OWN_SIGNOFF_DIR)/parasitics/SS.spef

.PHONY: tree-stages
tree-stages:
	@mkdir -p $(CENSUS_DIR)
	@for mode in func shift; do \
	  STAGES_MODE=$$mode STAGES_CORNER=slow STAGES_REPORT=$(CENSUS_DIR)/tree_stages_$$mode.txt \
	    STAGES_LAYOUT=$(CENSUS_LAYOUT) STAGES_SDC=constraints/roe_analyzer_$$mode.sdc STAGES_SPEF=$(TREE_STAGES_SPEF) \
	    STAGES_RC_SCRIPT=$(OWN_RC_SCRIPT) PLATFORM_DIR=$(OWN_PLATFORM) STAGES_LIBS="$(OWN_LIBS_slow)" \
	    $(OWN_LAYPNR) -no_init -threads $(CENSUS_THREADS) -exit scripts/tree_stages.tcl \
	    > $(CENSUS_DIR)/tree_stages_$$mode.log 2>&1 || { tail -3 $(CENSUS_DIR)/tree_stages_$$mode.log; exit 1; }; \
	  grep "^tree_stages: .*written" $(CENSUS_DIR)/tree_stages_$$mode.log; \
	done
