# Reference model and test cases

PYTHON ?= python3

.PHONY: cases model-test

# The released design's cases at five lanes, and the two-lane derivative's
cases:
	$(PYTHON) model/gen_cases.py tests/cases
	$(PYTHON) model/gen_cases.py --lanes 2 tests/cases_l2

model-test:
	$(PYTHON) model/test_model.py
