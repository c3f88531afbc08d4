# Murphi models of the reorder window

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUN := sh $(MODEL_SOURCE)/run_model.sh
MODEL_MESSAGES := $(MODEL_SOURCE)/window_messages.m
MODEL_PIPELINE := $(MODEL_SOURCE)/window_pipeline.m
MODEL_ODD := SKEW_MIN=-1 SKEW_MAX=1 STEPS=false
MODEL_FLOWS := FLOWS=2 PHASE_FIRST=1 PHASE_LAST=1 STEPS=false

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null 2>&1 || { echo "model: no C compiler"; exit 1; }

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@# models as the rules stand
	$(MODEL_RUN) messages $(MODEL_MESSAGES) $(MODEL_BUILD) pass
	$(MODEL_RUN) messages_odd $(MODEL_MESSAGES) $(MODEL_BUILD) pass "" $(MODEL_ODD)
	$(MODEL_RUN) pipeline $(MODEL_PIPELINE) $(MODEL_BUILD) pass
	$(MODEL_RUN) pipeline_flows $(MODEL_PIPELINE) $(MODEL_BUILD) pass "" $(MODEL_FLOWS)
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
	$(MODEL_RUN) messages_release_window $(MODEL_MESSAGES) $(MODEL_BUILD) fail \
	  "outside the period of its presentation time" FIX_RELEASE_PERIOD=false
	$(MODEL_RUN) pipeline_release_window $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "outside the period of its presentation time" FIX_RELEASE_PERIOD=false
	$(MODEL_RUN) messages_odd_no_realign $(MODEL_MESSAGES) $(MODEL_BUILD) fail \
	  "timely sender counted late" $(MODEL_ODD) FIX_REALIGN=false
	$(MODEL_RUN) pipeline_lock_across_step $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "timely sender counted late|before its period ended" FIX_STEP_RETRY=false
	$(MODEL_RUN) messages_early_lock_pending $(MODEL_MESSAGES) $(MODEL_BUILD) fail \
	  "packet counted late before its period ended" FIX_PENDING_STAY=false
	$(MODEL_RUN) pipeline_early_lock_pending $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "packet counted late before its period ended" FIX_PENDING_STAY=false
	@# head time read from the table behind an ACCEPT, as in release 2.2
	$(MODEL_RUN) pipeline_time_forward $(MODEL_PIPELINE) $(MODEL_BUILD) fail \
	  "head stays after its period ended" FIX_TIME_FORWARD=false
	@echo "model: all runs as expected"
