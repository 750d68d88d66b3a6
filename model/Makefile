MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

MODELS := messages bank read_port

.PHONY: model $(addprefix model-,$(MODELS))
.SECONDARY:

# the verifiers run one after the other so that each keeps its threads
.NOTPARALLEL:

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out or any error trace fails the target, and so does a log without the closing verdict
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A3 "^State Space Explored" $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "model $*: failed with status $$status, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: no verdict in $(MODEL_BUILD)/$*.log"; exit 1; }
