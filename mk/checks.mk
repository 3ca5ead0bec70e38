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

# CLOCK TREE REPORT
# Arrivals along the trunk, by stage of each regional tree and at its sinks, on the final database with the
# sign-off's parasitics. The clocking note's tables come from it.
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TREES_CORNERS := slow_1p08V_125C fast_1p32V_m40C
trees_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach cell,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(PDK_LIBS)/$(cell)_$(subst m40C,m55C,$(1)).lib)

.PHONY: clock-trees
clock-trees:
	@mkdir -p $(CHECKS_BUILD)/clock_trees
	$(foreach mode,func shift,$(foreach corner,$(TREES_CORNERS),TREES_CORNER=$(corner) \
	  TREES_LIBERTY="$(call trees_liberty,$(corner))" TREES_ODB=$(FINAL_ODB) \
	  TREES_SPEF=$(BUILD)/signoff/minerva_dem/parasitics/$(corner).spef TREES_SDC=constraints/minerva_dem_$(mode).sdc \
	  TREES_REPORT=$(CHECKS_BUILD)/clock_trees/$(mode)_$(corner).txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_trees.tcl > $(CHECKS_BUILD)/clock_trees/$(mode)_$(corner).log \
	  || exit 1;))
	cat $(CHECKS_BUILD)/clock_trees/*.txt

# RING CROSSING REPORT
# Every path between clk_ring and clk_core in the functional mode at both corners, with the group of the
# register specification that it belongs to and its slack against the crossing bound. CROSSING_STAGE=route
# reads the routed database before the ECO with the ECO's first extraction, CROSSING_STAGE=final the final
# database with the sign-off's parasitics.
CROSSING_STAGE ?= final
crossing_odb = $(if $(filter route,$(CROSSING_STAGE)),$(ROUTED_ODB),$(FINAL_ODB))
crossing_spef = $(strip $(if $(filter route,$(CROSSING_STAGE)),$(FLOW_RESULTS)/5_2_route_$(firstword $(subst _, ,$(1))).spef,\
  $(BUILD)/signoff/minerva_dem/parasitics/$(1).spef))

.PHONY: crossing-paths
crossing-paths:
	$(if $(filter route final,$(CROSSING_STAGE)),,$(error CROSSING_STAGE is $(CROSSING_STAGE): give route or final))
	@mkdir -p $(CHECKS_BUILD)/crossing_paths
	$(foreach corner,$(TREES_CORNERS),CROSSING_CORNER=$(corner) CROSSING_LIBERTY="$(call trees_liberty,$(corner))" \
	  CROSSING_ODB=$(crossing_odb) CROSSING_SPEF=$(call crossing_spef,$(corner)) \
	  CROSSING_SDC=constraints/minerva_dem_func.sdc \
	  CROSSING_REPORT=$(CHECKS_BUILD)/crossing_paths/$(CROSSING_STAGE)_$(corner).txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/crossing_paths.tcl \
	  > $(CHECKS_BUILD)/crossing_paths/$(CROSSING_STAGE)_$(corner).log || exit 1;)
	grep -H '^group' $(CHECKS_BUILD)/crossing_paths/$(CROSSING_STAGE)_*.txt

# DOCUMENT TABLES
# The result tables of the clocking and integration notes, from the clock-tree reports, the sign-off run's
# clock_check facts and the views of one build. RUN names that build's run in the tables.
RUN ?=
DOC_TABLES_FLAGS ?=

.PHONY: doc-tables
doc-tables:
	$(if $(RUN),,$(error RUN is empty: name the run of $(BUILD), for example make doc-tables RUN=Z))
	$(PYTHON) scripts/doc_tables.py --build $(BUILD) --run $(RUN) --clock-trees $(CHECKS_BUILD)/clock_trees \
	  --clock-check $(SIGNOFF_BUILD)/clock_check $(DOC_TABLES_FLAGS)
