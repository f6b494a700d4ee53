# Protocol models

.PHONY: model model-message model-pipeline model-answers

MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= $(shell nproc)
MODEL_CC ?= cc

# Constant overrides for one run, such as MESSAGE_SET='AGENT_RULE=1'
MESSAGE_SET ?=
PIPELINE_SET ?=
ANSWERS_SET ?=

# Build and check one model with its overrides
define run_model
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1): copying model/murphi/$(1).m $(if $(2),with $(2),as written)"
	@cp model/murphi/$(1).m $(MODEL_BUILD)/$(1).m
	@for setting in $(2); do \
	    name=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^ *$$name *:" $(MODEL_BUILD)/$(1).m || { echo "model: $(1): no constant $$name"; exit 1; }; \
	    sed -i "s/^\( *$$name *:\).*/\1 $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@echo "model: $(1): generating the verifier"
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@echo "model: $(1): compiling"
	@$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking, at most $(MODEL_TIMEOUT) s, log in $(MODEL_BUILD)/$(1).log"
	@set -o pipefail; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) 2>&1 | tee $(MODEL_BUILD)/$(1).log | \
	    awk '/states explored/ { if ($$3 % 5000000 == 0) print "model: $(1): " $$3 " states"; next } \
	         /error trace for/ { print "model: $(1): counterexample in $(MODEL_BUILD)/$(1).log" } \
	         /failed|violated|found|states, .* rules fired/ { sub(/^[ \t]+/, ""); print "model: $(1): " $$0 }'; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1): FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $(1): FAIL"; exit 1; fi; \
	echo "model: $(1): PASS"
endef

# Run the models outside CI

model: model-message model-pipeline model-answers

model-message:
	$(call run_model,message,$(MESSAGE_SET))

model-pipeline:
	$(call run_model,pipeline,$(PIPELINE_SET))

model-answers:
	$(call run_model,answers,$(ANSWERS_SET))
