# REFERENCE MODEL AND TESTBENCH VECTORS
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_CASES := $(MODEL_DIR)/../tests/cases

.PHONY: vectors model-check

vectors:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_vectors.py $(MODEL_CASES)

model-check:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py
	$(MODEL_PYTHON) $(MODEL_DIR)/check.py
