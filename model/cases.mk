# Reference model and test cases

PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py tests/cases

model-test:
	$(PYTHON) model/test_model.py
