# Laager-SLD build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/laager.toml

help:
	@echo "make cases | test-model | bench | lint | synth | floorplan | place | check-floorplan | early | ci"

# Reference model and vectors
cases:
	python3 model/make_cases.py tests/cases

test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/make_cases.py --check tests/cases

# RTL
lint:
	bash scripts/lint.sh

bench:
	bash scripts/run_bench.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-function

-include flow/Makefile.flow

ci: test-model lint signoff-function place check-floorplan early

.PHONY: help cases test-model lint bench signoff-function ci
