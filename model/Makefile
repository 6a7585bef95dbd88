# Murphi models of the reorder queue

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_CASES := $(sort $(wildcard $(MODEL_DIR)/../tests/cases/model_*.patch))
MODEL_THREADS ?= 4

# Each model must finish within five minutes; a longer run is cut down.
MODEL_TIMEOUT ?= 300

export MODEL_BUILD MODEL_THREADS MODEL_TIMEOUT

.PHONY: model model-cases model-tool

model: model-tool
	$(MODEL_DIR)/run_model.sh $(MODEL_DIR)/reorder_messages.m
	$(MODEL_DIR)/run_model.sh $(MODEL_DIR)/reorder_pipeline.m

model-cases: model-tool
	@for patch in $(MODEL_CASES); do \
	  $(MODEL_DIR)/run_model.sh --must-fail $$patch || exit 1; \
	done

model-tool:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
