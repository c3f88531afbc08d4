# Murphi models of the reorder window

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUN := sh $(MODEL_SOURCE)/run_model.sh
MODEL_MESSAGES := $(MODEL_SOURCE)/window_messages.m
MODEL_PIPELINE := $(MODEL_SOURCE)/window_pipeline.m

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null 2>&1 || { echo "model: no C compiler"; exit 1; }

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@# models as the rules stand
	$(MODEL_RUN) messages $(MODEL_MESSAGES) $(MODEL_BUILD) pass
	$(MODEL_RUN) pipeline $(MODEL_PIPELINE) $(MODEL_BUILD) pass
	@# head freed at ADVANCE: both models must fail
	$(MODEL_RUN) messages_early_free $(MODEL_MESSAGES) $(MODEL_BUILD) fail \
	  "parser writes a slot that playout is reading|read another packet" MUTANT_EARLY_FREE=true
	$(MODEL_RUN) pipeline_early_free $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "parser writes a slot that playout is reading|read another packet" MUTANT_EARLY_FREE=true
	$(MODEL_RUN) pipeline_no_forward $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "pipelined entry differs from the abstract window" MUTANT_NO_FORWARD=true
	@# rules as first written: each counterexample must come back
	$(MODEL_RUN) messages_late_accept_counted $(MODEL_MESSAGES) $(MODEL_BUILD) fail \
	  "packet counted lost and late" FIX_LATE_ACCEPT=false
	$(MODEL_RUN) messages_lock_before_advance $(MODEL_MESSAGES) $(MODEL_BUILD) fail \
	  "before its period ended" FIX_FRESH_LOCK=false
	$(MODEL_RUN) pipeline_lock_across_event $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "timely sender counted late|before its period ended" FIX_FRESH_STAGE=false
	@echo "model: all runs as expected"
