# Protocol models

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck

# Build and run one model: $(1) name, $(2) source, $(3) sed edits for a hazard run
define model_build
	mkdir -p $(MODEL_BUILD)
	sed $(or $(3),-e '') $(2) > $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# The run passes only with "No error found" and exit status 0 inside the time limit
define model_pass
	@echo "model: running $(1)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model: /'; \
	echo "model: $(1) took $$((end - start)) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "model: $(1) FAILED, past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -E -A2 'error trace for|violated' $(MODEL_BUILD)/$(1).log; \
	  echo "model: $(1) FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	if grep -q 'not hit' $(MODEL_BUILD)/$(1).log; then \
	  grep 'not hit' $(MODEL_BUILD)/$(1).log; echo "model: $(1) FAILED, a cover point was not reached"; exit 1; fi; \
	echo "model: $(1) passed"
endef

# A hazard run passes only when the model reports the expected error: $(1) name, $(2) message
define model_fail
	@echo 'model: running $(1), expecting: $(2)'
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1) FAILED, past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q -F '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) FAILED, the expected error did not appear"; exit 1; fi; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model: /'; \
	echo "model: $(1) reported the expected error"
endef

MESSAGES_SOURCE := $(MODEL_DIR)/hjt_messages.m
PIPELINE_SOURCE := $(MODEL_DIR)/hjt_bank_pipeline.m

.PHONY: model model-hazards

model:
	$(call model_build,messages,$(MESSAGES_SOURCE))
	$(call model_pass,messages)
	$(call model_build,pipeline,$(PIPELINE_SOURCE))
	$(call model_pass,pipeline)

# Each run removes one protection of the specification and must fail
model-hazards:
	$(call model_build,hazard_write_buffer,$(PIPELINE_SOURCE),\
	  -e 's/^  PARITY_RULE: true;/  PARITY_RULE: false;/' \
	  -e 's/^  CHECK_OWNERSHIP: true;/  CHECK_OWNERSHIP: false;/' \
	  -e 's/^  CHECK_READ_DATA: true;/  CHECK_READ_DATA: false;/')
	$(call model_fail,hazard_write_buffer,write buffer overflows)
	$(call model_build,hazard_probe_lock,$(PIPELINE_SOURCE),\
	  -e 's/^  ISSUE_CAP: true;/  ISSUE_CAP: false;/')
	$(call model_fail,hazard_probe_lock,liveness property "every request finishes" violated)
	$(call model_build,hazard_owner,$(PIPELINE_SOURCE),\
	  -e 's/^  PARITY_RULE: true;/  PARITY_RULE: false;/' \
	  -e 's/^  WB_DEPTH: 1;/  WB_DEPTH: 4;/')
	$(call model_fail,hazard_owner,invariant "one owner of each bucket" failed)
	$(call model_build,hazard_lost_key,$(PIPELINE_SOURCE),\
	  -e 's/^  PARITY_RULE: true;/  PARITY_RULE: false;/' \
	  -e 's/^  WB_DEPTH: 1;/  WB_DEPTH: 4;/' \
	  -e 's/^  CHECK_OWNERSHIP: true;/  CHECK_OWNERSHIP: false;/')
	$(call model_fail,hazard_lost_key,read register misses the newest bucket)
	$(call model_build,hazard_overtake,$(MESSAGES_SOURCE),\
	  -e 's/^  IN_ORDER_ARBITER: true;/  IN_ORDER_ARBITER: false;/')
	$(call model_fail,hazard_overtake,probe issued ahead of a build ordered before it)
	$(call model_build,finding_counters,$(MESSAGES_SOURCE),\
	  -e 's/^  CHECK_SEQUENTIAL_COUNTERS: false;/  CHECK_SEQUENTIAL_COUNTERS: true;/' \
	  -e 's/^  NUM_BUILDS: 4;/  NUM_BUILDS: 5;/' \
	  -e 's/^  NUM_PROBES: 2;/  NUM_PROBES: 1;/')
	$(call model_fail,finding_counters,invariant "counters equal a sequential fill" failed)
