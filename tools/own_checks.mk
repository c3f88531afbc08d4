# Project checks: tool invocations

OWN_LAYPNR ?= laypnr
OWN_POPPY ?= poppy

# one timing session of the clock check
OWN_CLOCK_SESSION = $(OWN_LAYPNR) -no_init -threads $(OWN_THREADS) -exit scripts/check_clocks.tcl

# extraction of the final layout, when sign-off has left no SPEF for it
$(OWN_DIR)/final.spef: $(OWN_CLOCK_LAYOUT)
	@mkdir -p $(OWN_DIR)
	CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_LAYOUT=$(OWN_CLOCK_LAYOUT) CLOCK_LEFS="$(OWN_LEFS)" \
	  CLOCK_LIBS="$(OWN_LIBS_slow)" CLOCK_SDC=constraints/roe_analyzer_func.sdc CLOCK_REPORT=/dev/null \
	  CLOCK_RULES=$(OWN_PLATFORM)/rcx_patterns.rules CLOCK_SPEF_OUT=$@.new \
	  $(OWN_CLOCK_SESSION) > $(OWN_DIR)/extract.log 2>&1 || { tail -5 $(OWN_DIR)/extract.log; exit 1; }
	mv $@.new $@

# skew and insertion in both modes at both corners
own-clocks: $(OWN_CLOCK_INPUTS)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/clocks_*.txt
	@parasitics=$(if $(filter estimate,$(OWN_CLOCK_PARASITICS)),estimate,$(OWN_SPEF)); \
	echo "own-clocks: $(OWN_CLOCK_LAYOUT), parasitics from $$parasitics"; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in slow) libs="$(OWN_LIBS_slow)";; fast) libs="$(OWN_LIBS_fast)";; esac; \
	    echo "own-clocks: $$mode at $$corner"; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(OWN_CLOCK_LAYOUT) CLOCK_LEFS="$(OWN_LEFS)" \
	      CLOCK_LIBS="$$libs" CLOCK_SDC=constraints/roe_analyzer_$$mode.sdc \
	      CLOCK_REPORT=$(OWN_DIR)/clocks_$${mode}_$$corner.txt CLOCK_PARASITICS=$$parasitics \
	      CLOCK_RC_SCRIPT=$(OWN_RC_SCRIPT) PLATFORM_DIR=$(OWN_PLATFORM) \
	      $(OWN_CLOCK_SESSION) > $(OWN_DIR)/clocks_$${mode}_$$corner.log 2>&1; \
	    grep "^check_clocks: " $(OWN_DIR)/clocks_$${mode}_$$corner.log; \
	  done; \
	done
	@$(own_clock_summary) || true
	@cat $(OWN_DIR)/clocks.result
	@grep -q "^clocks: PASS" $(OWN_DIR)/clocks.result

# four-state reset simulation of the final netlist
OWN_RESET_SIM = $(OWN_POPPY) sim -nospecify --threads $(OWN_THREADS) --top reset_sim_tb \
  scripts/reset_sim_tb.sv $(OWN_MACRO_MODELS) -v $(OWN_DIR)/asap7_cells.v

own-reset-sim: $(OWN_DIR)/asap7_cells.v
	@mkdir -p $(OWN_DIR)
	@if [ ! -r $(OWN_NETLIST) ]; then \
	  echo "reset-sim: FAIL, cannot read $(OWN_NETLIST)" | tee $(OWN_DIR)/reset_sim.result; exit 1; fi
	@echo "own-reset-sim: $(OWN_NETLIST)"
	@$(OWN_RESET_SIM) $(OWN_NETLIST) > $(OWN_DIR)/reset_sim.log 2>&1; status=$$?; \
	grep "reset_sim: \|ERROR\|error" $(OWN_DIR)/reset_sim.log; \
	if [ $$status -eq 0 ] && grep -q "all 6 control outputs known" $(OWN_DIR)/reset_sim.log; then \
	  echo "reset-sim: PASS, the 6 control outputs are 0 or 1 after reset" > $(OWN_DIR)/reset_sim.result; \
	else \
	  unknown=$$(grep -o "reset_sim: [a-z_]* FAIL" $(OWN_DIR)/reset_sim.log | cut -d' ' -f2 | tr '\n' ' '); \
	  echo "reset-sim: FAIL, unknown after reset: $${unknown:-none found}, simulator status $$status" > $(OWN_DIR)/reset_sim.result; \
	fi; \
	cat $(OWN_DIR)/reset_sim.result; grep -q "PASS" $(OWN_DIR)/reset_sim.result

# The placed layout has no clock tree, so the clock check must fail on it.
OWN_BAD_CLOCK_LAYOUT ?= $(SHIPPED_FLOW)/place.odb
define own_bad_clocks
echo "bad input: the placed layout, before the clock tree"; \
if CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_LAYOUT=$(OWN_BAD_CLOCK_LAYOUT) CLOCK_LEFS="$(OWN_LEFS)" \
     CLOCK_LIBS="$(OWN_LIBS_slow)" CLOCK_SDC=constraints/roe_analyzer_func.sdc \
     CLOCK_REPORT=$(OWN_BAD)/clocks.txt CLOCK_PARASITICS=estimate CLOCK_RC_SCRIPT=$(OWN_RC_SCRIPT) PLATFORM_DIR=$(OWN_PLATFORM) \
     $(OWN_CLOCK_SESSION) > $(OWN_BAD)/clocks.log 2>&1; then \
  echo "clocks bad input: FAIL, it passed"; status=1; \
else grep "^check_clocks: .*FAIL" $(OWN_BAD)/clocks.log && echo "clocks bad input: PASS, it failed" || status=1; fi
endef

# Macro gates moved onto leaf nets, as balanced sinks, must fail the macro
# lead in functional mode at the fast corner.
OWN_SINK_DATABASE ?= $(SHIPPED_LAYOUT)/final.odb
define own_bad_macro_lead
echo "bad input: every macro gate moved onto a leaf net of its tree"; \
SINK_LAYOUT=$(OWN_SINK_DATABASE) SINK_LIBS="$(OWN_LIBS_fast)" SINK_SDC=constraints/roe_analyzer_func.sdc \
  SINK_OUTPUT=$(OWN_BAD)/macro_sink.odb $(OWN_LAYPNR) -no_init -threads $(OWN_THREADS) -exit scripts/macro_gate_sink.tcl \
  > $(OWN_BAD)/macro_sink.log 2>&1 || { tail -3 $(OWN_BAD)/macro_sink.log; status=1; }; \
grep "^macro_gate_sink: " $(OWN_BAD)/macro_sink.log; \
if CLOCK_MODE=func CLOCK_CORNER=fast CLOCK_LAYOUT=$(OWN_BAD)/macro_sink.odb CLOCK_LEFS="$(OWN_LEFS)" \
     CLOCK_LIBS="$(OWN_LIBS_fast)" CLOCK_SDC=constraints/roe_analyzer_func.sdc \
     CLOCK_REPORT=$(OWN_BAD)/macro_sink_clocks.txt CLOCK_PARASITICS=estimate CLOCK_RC_SCRIPT=$(OWN_RC_SCRIPT) PLATFORM_DIR=$(OWN_PLATFORM) \
     $(OWN_CLOCK_SESSION) > $(OWN_BAD)/macro_sink_clocks.log 2>&1; then \
  echo "macro lead bad input: FAIL, it passed"; status=1; \
else \
  failed=$$(grep -c "^figure macro_lead func fast .* FAIL$$" $(OWN_BAD)/macro_sink_clocks.txt); \
  if [ "$$failed" -gt 0 ]; then echo "macro lead bad input: PASS, $$failed macro pins under the lead"; else status=1; fi; \
fi
endef

# SRAM pins moved onto the nets after their clock muxes must fail the skew
# over every sink in functional mode at the slow corner, while the register
# skew still passes.
define own_bad_sram_skew
echo "bad input: every SRAM clock pin moved onto the root of its tree"; \
ROOT_LAYOUT=$(OWN_SINK_DATABASE) ROOT_OUTPUT=$(OWN_BAD)/sram_root.odb \
  $(OWN_LAYPNR) -no_init -threads $(OWN_THREADS) -exit scripts/sram_root_tap.tcl \
  > $(OWN_BAD)/sram_root.log 2>&1 || { tail -3 $(OWN_BAD)/sram_root.log; status=1; }; \
grep "^sram_root_tap: " $(OWN_BAD)/sram_root.log; \
if CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_LAYOUT=$(OWN_BAD)/sram_root.odb CLOCK_LEFS="$(OWN_LEFS)" \
     CLOCK_LIBS="$(OWN_LIBS_slow)" CLOCK_SDC=constraints/roe_analyzer_func.sdc \
     CLOCK_REPORT=$(OWN_BAD)/sram_root_clocks.txt CLOCK_PARASITICS=estimate CLOCK_RC_SCRIPT=$(OWN_RC_SCRIPT) PLATFORM_DIR=$(OWN_PLATFORM) \
     $(OWN_CLOCK_SESSION) > $(OWN_BAD)/sram_root_clocks.log 2>&1; then \
  echo "sram skew bad input: FAIL, it passed"; status=1; \
else \
  failed=$$(awk '$$1 == "figure" && $$2 == "skew" && $$6 + 0 <= 80 && $$8 == "FAIL" { print $$5 " " $$6 " / " $$7 " ps" }' \
    $(OWN_BAD)/sram_root_clocks.txt); \
  if [ -n "$$failed" ]; then echo "sram skew bad input: PASS, register / all-sink skew $$failed" | tr '\n' ' '; echo; \
  else status=1; fi; \
fi
endef

# A netlist with cpri_valid cut from its driver must fail the reset simulation.
define own_bad_reset_sim
echo "bad input: the netlist with cpri_valid undriven"; \
if $(OWN_RESET_SIM) $(OWN_BAD)/netlist.v > $(OWN_BAD)/reset_sim.log 2>&1; then \
  echo "reset-sim bad input: FAIL, it passed"; status=1; \
else grep "cpri_valid FAIL" $(OWN_BAD)/reset_sim.log && echo "reset-sim bad input: PASS, it failed" || status=1; fi
endef

# hold paths through the hold cells, one session a mode and corner
OWN_HOLD_SESSION = $(OWN_LAYPNR) -no_init -threads $(OWN_THREADS) -exit scripts/hold_timing.tcl

$(OWN_DIR)/hold_timing_%.csv: $(OWN_LAYOUT) $(OWN_SPEF) scripts/hold_timing.tcl tools/hold_session.tcl
	@mkdir -p $(OWN_DIR)
	@echo "own-hold: hold paths in $(subst _, at ,$*), parasitics from $(OWN_SPEF)"
	@HOLD_MODE=$(word 1,$(subst _, ,$*)) HOLD_CORNER=$(word 2,$(subst _, ,$*)) HOLD_LAYOUT=$(OWN_LAYOUT) \
	  HOLD_LEFS="$(OWN_LEFS)" HOLD_LIBS="$(OWN_LIBS_$(word 2,$(subst _, ,$*)))" \
	  HOLD_SDC=constraints/roe_analyzer_$(word 1,$(subst _, ,$*)).sdc HOLD_SPEF=$(OWN_SPEF) HOLD_OUT=$@ \
	  HOLD_SETTINGS=tools/hold_session.tcl \
	  $(OWN_HOLD_SESSION) > $(OWN_DIR)/hold_timing_$*.log 2>&1 || { tail -5 $(OWN_DIR)/hold_timing_$*.log; exit 1; }
	@grep "^hold_timing: " $(OWN_DIR)/hold_timing_$*.log | tail -1
