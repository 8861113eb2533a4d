MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py tests/cases

model-test:
	$(MODEL_PYTHON) model/test_model.py
