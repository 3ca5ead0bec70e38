# SIGN-OFF RUN
# Every step runs even when an earlier one fails, and keeps its output and exit status under SIGNOFF_BUILD.
# The summary then gives the command's verdict and one line for each of the project's own checks, and fails
# unless the verdict is SIGNOFF PASS and every step passed.
SIGNOFF_BUILD ?= $(BUILD)/checks/signoff
SIGNOFF_OUT ?= $(BUILD)/signoff/minerva_dem
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan_shift reset_four_state clock_check idle_power outline views

# step NAME, COMMAND
define step
	@echo "== $(1)"
	@set +e; $(2) 2>&1 | tee $(SIGNOFF_BUILD)/$(1).log; echo $${PIPESTATUS[0]} > $(SIGNOFF_BUILD)/$(1).status
endef

.PHONY: signoff signoff-steps
signoff-steps:
	@rm -rf $(SIGNOFF_BUILD)
	@mkdir -p $(SIGNOFF_BUILD)
	$(call step,flow,$(MAKE) --no-print-directory final)
	$(call step,signoff,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS))
	$(call step,scan_shift,$(PYTHON) scripts/scan_shift --odb $(FINAL_ODB) --chains $(SCAN_CHAIN_LIST) \
	  --build $(SIGNOFF_BUILD)/scan_shift)
	$(call step,reset_four_state,$(PYTHON) scripts/reset_four_state --build $(SIGNOFF_BUILD)/reset_four_state)
	$(call step,clock_check,$(PYTHON) scripts/clock_check --odb $(FINAL_ODB) --parasitics $(SIGNOFF_OUT)/parasitics \
	  --threads $(SIGNOFF_CORES) --build $(SIGNOFF_BUILD)/clock_check)
	$(call step,idle_power,$(PYTHON) scripts/idle_power --odb $(FINAL_ODB) --parasitics $(SIGNOFF_OUT)/parasitics \
	  --threads $(SIGNOFF_CORES) --build $(SIGNOFF_BUILD)/idle_power)
	$(call step,outline,$(PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB) --outline)
	$(call step,views,$(MAKE) --no-print-directory views VIEWS_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  VIEWS_THREADS=$(SIGNOFF_CORES))

signoff: signoff-steps
	@set +e; { \
	  failed=0; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_BUILD)/signoff.log 2>/dev/null | tail -n 1); \
	  echo "$${verdict:-SIGNOFF ERROR (no verdict printed)}"; \
	  [[ "$$verdict" =~ ^"SIGNOFF PASS"( |$$) ]] || failed=1; \
	  flow=$$(cat $(SIGNOFF_BUILD)/flow.status 2>/dev/null || echo none); \
	  [[ "$$flow" == 0 ]] || { echo "FAIL flow (make final, exit $$flow)"; failed=1; }; \
	  for check in $(OWN_CHECKS); do \
	    status=$$(cat $(SIGNOFF_BUILD)/$$check.status 2>/dev/null || echo none); \
	    tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SIGNOFF_BUILD)/$$check.log 2>/dev/null | tail -n 1); \
	    if [[ "$$status" == 0 && -n "$$tally" ]]; then echo "PASS $$check ($$tally)"; \
	    else echo "FAIL $$check (exit $$status, $${tally:-no result line})"; failed=1; fi; \
	  done; \
	  exit $$failed; \
	} 2>&1 | tee $(SIGNOFF_BUILD)/summary.log; exit $${PIPESTATUS[0]}
