SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/minerva_dem.toml
PYTHON ?= python3

include mk/flow.mk
include mk/checks.mk
include mk/signoff.mk
include mk/views.mk

# MODEL AND CASES
.PHONY: cases model-test
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_netlist_order.py

# RTL SIGN-OFF GROUPS
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB)
	$(MAKE) checks

# LAYOUT PICTURE
# The picture in runs/ is drawn from the placed database or, once it exists, from the final one, with
# cells coloured by their top-level unit and routing left out.
PICTURE_STAGE ?= place
PICTURE_PNG ?= runs/minerva_dem_$(PICTURE_STAGE).png
.PHONY: picture
picture:
	@mkdir -p build/picture
	openroad -python -no_splash -no_init -threads 1 -exit scripts/layout_picture.py \
	  build/$(PICTURE_STAGE)/minerva_dem.odb $(PICTURE_STAGE) build/picture
	cd build/picture && convert +antialias mvg:picture.mvg -depth 8 PNG8:$(abspath $(PICTURE_PNG))
