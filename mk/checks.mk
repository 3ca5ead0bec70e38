# PROJECT CHECKS
# Neither is a sign-off check: signoff traces no scan chain and runs no four-state simulation.
CHECKS_BUILD ?= $(BUILD)/checks
SCAN_CHAIN_LIST ?= $(dir $(PLACED_ODB))scan_chains.txt

.PHONY: checks reset-four-state scan-shift
checks: reset-four-state scan-shift

reset-four-state:
	$(PYTHON) scripts/reset_four_state --build $(CHECKS_BUILD)/reset_four_state

scan-shift:
	$(PYTHON) scripts/scan_shift --odb $(PLACED_ODB) --chains $(SCAN_CHAIN_LIST) --build $(CHECKS_BUILD)/scan_shift
