# Murphi models of the token, swap, credit and resync protocol (rumur)
#
# Each run is the model with some constants set by sed, so that every run stays under five minutes.
# A run fails on any error the verifier reports, and on a run past five minutes. The value type is
# signed because the pipeline model's counts above 127 would make rumur pick an unsigned one, and its
# downward loops then stop with a step in the wrong direction.

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT_S := 300

.PHONY: model model-message model-pipeline

model: model-message model-pipeline

# NAME SOURCE KEY=VALUE... : generate, compile and run one model variant
define model_run
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(foreach setting,$(3),-e 's/^  $(word 1,$(subst =, ,$(setting))): [0-9]*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') $(2) > $(MODEL_DIR)/$(1).m
	@$(foreach setting,$(3),grep -q '^  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));' $(MODEL_DIR)/$(1).m || { echo "$(1): no constant for $(setting)"; exit 1; };) true
	rumur --value-type int16_t --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -v 'thread [0-9]*:\|further liveness' $(MODEL_DIR)/$(1).log | grep -A2 'Status\|State Space\|error trace for' ; \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(MODEL_LIMIT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  echo "$(1): FAIL, trace in $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	echo "$(1): PASS"
endef

MESSAGE = model/ldu_message.m
PIPELINE = model/ldu_pipeline.m

# Message model: one kind of fault per run
model-message:
	$(call model_run,message_base,$(MESSAGE),FRAME_FAULTS=0 WORD_FAULTS=0 RESETS=0 COMMANDS=0)
	$(call model_run,message_frame,$(MESSAGE),FRAME_FAULTS=1 WORD_FAULTS=0 RESETS=0 COMMANDS=0)
	$(call model_run,message_word,$(MESSAGE),FRAME_FAULTS=0 WORD_FAULTS=1 RESETS=0 COMMANDS=0)
	$(call model_run,message_command,$(MESSAGE),FRAME_FAULTS=0 WORD_FAULTS=0 RESETS=0 COMMANDS=1)
	$(call model_run,message_reset,$(MESSAGE),FRAME_FAULTS=0 WORD_FAULTS=0 RESETS=1 COMMANDS=0)

# Pipeline model. PIPELINE_SETTINGS (KEY=VALUE ...) changes the first run, for trying a variant.
PIPELINE_SETTINGS ?=

model-pipeline:
	$(call model_run,pipeline_bounds,$(PIPELINE),$(PIPELINE_SETTINGS))
	$(call model_run,pipeline_full_rate,$(PIPELINE),STALL_RATE=0 STALL_BURST=0 OTHER_LINKS_LATE=0 BOUND=1)
	$(call model_run,pipeline_stall,$(PIPELINE),STALL_RATE=1 STALL_BURST=1 OTHER_LINKS_LATE=0 BOUND=2)
	$(call model_run,pipeline_burst,$(PIPELINE),STALL_RATE=1 STALL_BURST=20 OTHER_LINKS_LATE=0 BOUND=52)
	$(call model_run,pipeline_budget,$(PIPELINE),STALL_RATE=1 STALL_BURST=20 OTHERS_FREE=1 SKEW=24 BOUND=55)
