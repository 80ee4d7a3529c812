# Murphi models of the link messages and the scheduler pipeline, run with rumur outside CI

MODEL_BUILD := build/model
RUMUR := rumur
MODEL_THREADS := 6
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16

# One check: $(call model_check,model,run name,constant=value ...,expected result)
# The constants override the model's own, and the expected result is pass or fail.
define model_check
$(MODEL_BUILD)/$(1)-$(2).log: model/$(1).m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach c,$(3),-e 's/^  $(word 1,$(subst =, ,$(c))) : [a-z0-9]*;/  $(subst =, : ,$(c));/') $$< > $(MODEL_BUILD)/$(1)-$(2).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --value-type int32_t --output $(MODEL_BUILD)/$(1)-$(2).c $(MODEL_BUILD)/$(1)-$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)-$(2) $(MODEL_BUILD)/$(1)-$(2).c -lpthread
	@if $(MODEL_BUILD)/$(1)-$(2) > $$@.run 2>&1; then result=pass; else result=fail; fi; \
	  grep -A2 'error trace for' $$@.run | tail -n 1; grep 'violated' $$@.run; grep 'states,' $$@.run; \
	  if [ $$$$result = $(4) ]; then mv $$@.run $$@; else echo "$(1) $(2): expected $(4), got $$$$result"; exit 1; fi
endef

# Both ends restarted over channels that still hold the earlier handshake's beats
BOTH_ENDS := RESET_BUDGET=2 FORWARD_DEPTH=2 REVERSE_DEPTH=2 WINDOW=1 FRAME_LIMIT=1 CORRUPTION=false

# Design runs: safety at the full model size, liveness at smaller ones
MODEL_PASS := link_messages-safety link_messages-liveness link_messages-both-ends \
  link_messages-power-on scheduler_pipeline-safety scheduler_pipeline-liveness
$(eval $(call model_check,link_messages,safety,CHECK_LIVENESS=false,pass))
$(eval $(call model_check,link_messages,liveness,RESET_BUDGET=0,pass))
$(eval $(call model_check,link_messages,both-ends,$(BOTH_ENDS),pass))
$(eval $(call model_check,link_messages,power-on,$(BOTH_ENDS) POWER_ON=true,pass))
$(eval $(call model_check,scheduler_pipeline,safety,CHECK_LIVENESS=false,pass))
$(eval $(call model_check,scheduler_pipeline,liveness,SLOTS=2 ENTRIES=2 WINDOW=4,pass))

# Known-bad variants, each of which must fail
MODEL_FAIL := link_messages-no-control-crc link_messages-release-at-ack \
  link_messages-commit-from-tx link_messages-early-resync link_messages-no-flush \
  link_messages-no-round link_messages-stale-record link_messages-power-on-early \
  scheduler_pipeline-set-overwrite scheduler_pipeline-free-at-ack scheduler_pipeline-early-replay
$(eval $(call model_check,link_messages,no-control-crc,CHECK_LIVENESS=false LINK_FAULT=1,fail))
$(eval $(call model_check,link_messages,release-at-ack,CHECK_LIVENESS=false LINK_FAULT=2,fail))
$(eval $(call model_check,link_messages,commit-from-tx,CHECK_LIVENESS=false LINK_FAULT=3,fail))
$(eval $(call model_check,link_messages,early-resync,CHECK_LIVENESS=false LINK_FAULT=4,fail))
$(eval $(call model_check,link_messages,no-flush,CHECK_LIVENESS=false LINK_FAULT=5,fail))
$(eval $(call model_check,link_messages,no-round,CHECK_LIVENESS=false ROUND_SPACE=1 RESET_BUDGET=2,fail))
$(eval $(call model_check,link_messages,stale-record,$(BOTH_ENDS) LINK_FAULT=6,fail))
$(eval $(call model_check,link_messages,power-on-early,$(BOTH_ENDS) POWER_ON=true POWER_ON_GUARD=false,fail))
$(eval $(call model_check,scheduler_pipeline,set-overwrite,CHECK_LIVENESS=false PIPELINE_FAULT=1,fail))
$(eval $(call model_check,scheduler_pipeline,free-at-ack,CHECK_LIVENESS=false PIPELINE_FAULT=2,fail))
$(eval $(call model_check,scheduler_pipeline,early-replay,CHECK_LIVENESS=false PIPELINE_FAULT=3,fail))

.PHONY: model model-faults
model: $(foreach r,$(MODEL_PASS),$(MODEL_BUILD)/$(r).log)

model-faults: $(foreach r,$(MODEL_FAIL),$(MODEL_BUILD)/$(r).log)
