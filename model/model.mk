# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# protocol choices that must each break a model when turned off
MODEL_FAULTS_message := CLOSE_ON_SWITCH_RESPONSE EVICT_KEEPS_WALK REPEAT_INVALIDATION \
  DROP_EARLY_SYNC WAIT_FOR_EVICTED_REPORT RESTART_INVALIDATES_ALL DROP_UNANSWERED_REQUESTS \
  TEST_AT_PORT_REGISTER CHECK_RESTART_GENERATION REPEAT_AFTER_ANSWER
MODEL_FAULTS_pipeline := FORWARD_TAG_WORDS MATCH_FROM_CONTEXT

MODEL_DEADLOCK_message := stuck
MODEL_DEADLOCK_pipeline := off

.PHONY: model model-message model-pipeline model-faults

model: model-message model-pipeline

model-message: $(MODEL_BUILD)/message
	@echo "model: checking the message model"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/message.log 2>&1 || status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/message.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/message.log; then \
	    echo "model: message model FAILED (exit $$status), see $(MODEL_BUILD)/message.log"; exit 1; fi; \
	  echo "model: message model passed"

model-pipeline: $(MODEL_BUILD)/pipeline
	@echo "model: checking the pipeline model"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/pipeline.log 2>&1 || status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/pipeline.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/pipeline.log; then \
	    echo "model: pipeline model FAILED (exit $$status), see $(MODEL_BUILD)/pipeline.log"; exit 1; fi; \
	  echo "model: pipeline model passed"

# generate and compile a verifier
$(MODEL_BUILD)/message $(MODEL_BUILD)/pipeline: $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --pack-state off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# turn each protocol choice off in turn and expect a counterexample
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@for model in message pipeline; do \
	  case $$model in message) faults="$(MODEL_FAULTS_message)"; deadlock=$(MODEL_DEADLOCK_message);; \
	    *) faults="$(MODEL_FAULTS_pipeline)"; deadlock=$(MODEL_DEADLOCK_pipeline);; esac; \
	  for fault in $$faults; do \
	    base=$(MODEL_BUILD)/faults/$$model-$$fault; \
	    echo "model: $$model without $$fault"; \
	    sed "s/^  $$fault: true;/  $$fault: false;/" $(MODEL_DIR)/$$model.m > $$base.m; \
	    grep -q "^  $$fault: false;" $$base.m || { echo "model: $$fault not found"; exit 1; }; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	      --pack-state off --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	    status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ] || ! grep -q 'error(s) found' $$base.log; then \
	      echo "model: no counterexample without $$fault"; exit 1; fi; \
	    grep -m1 -A2 'error trace for' $$base.log | tail -1; \
	  done; \
	done
	@echo "model: every protocol choice is needed"
