# Minerva-DEM block build: RTL checks, flow stages, sign-off and hand-off views.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/minerva_dem.toml
PYTHON ?= python3

include mk/flow.mk

# MODEL AND CASES
.PHONY: cases model-test
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# RTL SIGN-OFF GROUPS
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB)
