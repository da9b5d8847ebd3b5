# Murphi models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Check one model. Arguments: run name, model file, constant settings
# (NAME=VALUE), deadlock detection mode. A setting that matches no constant
# stops the run, so a typo cannot pass silently.
define model_check
	@echo "model $(1): generating"
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach setting,$(3),-e 's/^  $(firstword $(subst =, ,$(setting))): .*;/  $(subst =,: ,$(setting));/') $(2) > $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(3),grep -q '^  $(subst =,: ,$(setting));' $(MODEL_BUILD)/$(1).m && ) true
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(4) $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@-$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -E "error|states, " $(MODEL_BUILD)/$(1).log | grep -v thread
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
endef

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages:
	$(call model_check,messages,model/messages.m,,stuttering)
	$(call model_check,messages_timeout,model/messages.m,TIMEOUT_ENABLED=1 CORE_OUTSTANDING=1 MOVE_LIMIT=0 SETTLE_LIMIT=1,stuttering)
	$(call model_check,messages_loss,model/messages.m,TIMEOUT_ENABLED=1 LOSS_ENABLED=1 SPLIT_LINES=0 CORE_OUTSTANDING=1 LATE_LIMIT=1 MOVE_LIMIT=0 SETTLE_LIMIT=1,stuttering)
	$(call model_check,messages_move,model/messages.m,TIMEOUT_ENABLED=1 SPLIT_LINES=0 CORE_OUTSTANDING=1 LATE_LIMIT=1 SETTLE_LIMIT=1,stuttering)
	$(call model_check,messages_settle,model/messages.m,TIMEOUT_ENABLED=1 LOSS_ENABLED=1 GENERATION_COUNT=3 ENTRY_COUNT=1,stuttering)

# The pipeline model runs a clock rule in every state, so deadlock is checked
# by its liveness property instead.
model-pipeline:
	$(call model_check,pipeline,model/pipeline.m,,off)
	$(call model_check,pipeline_shared,model/pipeline.m,LINE_COUNT=2 READS_PER_LINE=2 SCRUB_COUNT=2 UNCORRECTABLE_LINES=1,off)
	$(call model_check,pipeline_scrub,model/pipeline.m,READS_OUTSTANDING=1 SCRUB_COUNT=1,off)
