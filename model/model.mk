# Protocol models of the replay path, checked with rumur outside CI

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)
MODEL_CC ?= cc

# The pipeline runs twice: with the fixed write-back of the plan, and with the
# write-back that waits one cycle for a read, five cycles after the read.
MODEL_RUNS := replay_messages replay_pipeline replay_pipeline_waiting
MODEL_WAITING_SET := WRITE_WAITS=true WRITE_DELAY=5

.PHONY: model model-variant

# copy a model with some constants changed: source, copy, NAME=VALUE list
define model_settings
	@mkdir -p $(dir $(2))
	@cp $(1) $(2)
	@for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name : " $(2) || { echo "no constant $$name in $(1)"; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(2); \
	done
endef

model: $(foreach name,$(MODEL_RUNS),$(MODEL_BUILD)/$(name).checker)
	@status=0; \
	for name in $(MODEL_RUNS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -v -e "^\s*thread" -e "^\s*$$" $(MODEL_BUILD)/$$name.log | grep -E "cover|error|failed|No error|states," | sort -u; \
	  if [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED (exit $$code), see $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/replay_pipeline_waiting.m: $(MODEL_DIR)/replay_pipeline.m
	$(call model_settings,$<,$@,$(MODEL_WAITING_SET))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# One model with some constants changed, for the broken variants in the
# model document, for example
#   make model-variant MODEL_VARIANT=replay_pipeline MODEL_SET="FORWARD=false"
MODEL_VARIANT ?= replay_pipeline
MODEL_SET ?=
MODEL_VARIANT_BUILD := $(MODEL_BUILD)/variant

model-variant:
	$(call model_settings,$(MODEL_DIR)/$(MODEL_VARIANT).m,$(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).m,$(MODEL_SET))
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).c $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).checker $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).checker > $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).log 2>&1; \
	code=$$?; \
	grep -v -e "^\s*thread" -e "^\s*$$" $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).log | grep -E "^\s*(Rule|Startstate)|Assertion|invariant|deadlock|hash side|port:|cover|No error|states," ; \
	echo "model $(MODEL_VARIANT) $(MODEL_SET): exit $$code, trace in $(MODEL_VARIANT_BUILD)/$(MODEL_VARIANT).log"; \
	exit $$code
