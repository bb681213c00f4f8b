# PYTHON REFERENCE MODEL

MODEL_PYTHON ?= python3
MODEL_CASES := tests/cases

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py $(MODEL_CASES)
	$(MODEL_PYTHON) model/gen_cases.py $(MODEL_CASES)/four_lane --lanes 4

model-test:
	$(MODEL_PYTHON) -m unittest discover -s tests/model -v

# MURPHI MODELS

include model/murphi/murphi.mk
include model/murphi/dual_bank.mk

.PHONY: model model-fault
model: murphi murphi-dual
model-fault: murphi-fault murphi-dual-fault
