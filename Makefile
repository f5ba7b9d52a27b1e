# Laager-SLD build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/laager.toml

help:
	@echo "make cases | test-model | units | bench | synth | floorplan | place | check-floorplan | early | ci | handoff"

# Reference model and vectors
cases:
	python3 model/make_cases.py tests/cases

test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/make_cases.py --check tests/cases

# RTL
units:
	sh tests/unit/run_units.sh
	sh tests/unit/run_periphery.sh

bench:
	bash scripts/run_bench.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-function

-include flow/Makefile.flow
-include flow/own_checks.mk
-include flow/gate_checks.mk
-include flow/handoff.mk

# Early sign-off on the placed database: constraints, crossings bounds and taps
early: $(LAAGER_STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(LAAGER_RESULTS)/3_place.odb -j 6 --out build/signoff-early

ci: test-model units signoff-function place check-floorplan early reset-x scan-flush

.PHONY: help cases test-model units bench signoff-function early ci
