# Model checking

MODEL_BUILD ?= build/model
MODEL_SOURCES := formal/credit.m formal/buffer.m
MODEL_CASES := $(sort $(wildcard tests/cases/model_*.sed))

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the apt package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found"; exit 1; }
	@echo "model: $$(rumur --version)"
	@sh formal/run_model.sh $(MODEL_BUILD) $(MODEL_SOURCES) -- $(MODEL_CASES)
