# FLOW LOCATIONS
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/minerva_dem/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
PLAN_DIR := $(FLOW_BUILD)/plan
FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3

# Each stage keeps its database (and SDC) under build/STAGE/ for the stages and tools after it.
SYNTH_NETLIST := $(BUILD)/synth/minerva_dem.v
SYNTH_ODB := $(BUILD)/synth/minerva_dem.odb
FLOORPLAN_ODB := $(BUILD)/floorplan/minerva_dem.odb
PLACED_ODB := $(BUILD)/place/minerva_dem.odb
CTS_ODB := $(BUILD)/cts/minerva_dem.odb
ROUTED_ODB := $(BUILD)/route/minerva_dem.odb
ECO_ODB := $(BUILD)/eco/minerva_dem.odb
FINAL_ODB := $(BUILD)/final/minerva_dem.odb
FINAL_GDS := $(BUILD)/final/minerva_dem.gds

define keep_stage
	@mkdir -p $(dir $(2))
	cp $(FLOW_RESULTS)/$(1).odb $(2)
	cp $(FLOW_RESULTS)/$(1).sdc $(2:.odb=.sdc)
endef

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  PLAN_DIR=$(abspath $(PLAN_DIR)) \
  RTL_FILES="$(abspath $(RTL_FILES))" \
  NUM_CORES=$(FLOW_THREADS)

# STAGE INPUTS
# A stage runs again when the hash of its inputs changes. Each hash also covers the hash of the stage before
# it, so a change of content ripples down while a new date alone does nothing. The database of the stage before
# is only an order-only prerequisite for the same reason.
SYNTH_INPUTS = $(RTL_FILES) constraints/minerva_dem_func.sdc flow/config.mk flow/synth.mk flow/netlist_order.py
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.hash flow/floorplan.mk flow/floorplan.py flow/make_tracks.tcl \
  flow/fastroute.tcl flow/pdn.tcl flow/post_floorplan.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.hash flow/place.mk flow/scan_stitch.tcl flow/place_repair.tcl \
  flow/sram_pins.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place.hash flow/cts.mk flow/clock_cells.tcl flow/clock_trunk.tcl flow/clock_tree.tcl \
  flow/clock_balance.tcl flow/post_cts.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/cts.hash flow/route.mk flow/global_route.tcl flow/detail_route.tcl
ECO_INPUTS = $(FLOW_STAMPS)/route.hash flow/eco_extract.tcl flow/eco.tcl flow/clock_rebalance.tcl flow/clock_trim.tcl \
  flow/clock_pads.tcl flow/clock_skew.tcl flow/clock_cells.tcl
FINAL_INPUTS = $(FLOW_STAMPS)/eco.hash scripts/power_sources.py

define stage_hash
$(FLOW_STAMPS)/$(1).hash: $$($(2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(2)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,synth,SYNTH_INPUTS))
$(eval $(call stage_hash,floorplan,FLOORPLAN_INPUTS))
$(eval $(call stage_hash,place,PLACE_INPUTS))
$(eval $(call stage_hash,cts,CTS_INPUTS))
$(eval $(call stage_hash,route,ROUTE_INPUTS))
$(eval $(call stage_hash,eco,ECO_INPUTS))
$(eval $(call stage_hash,final,FINAL_INPUTS))

.PHONY: FORCE
FORCE:

# STAGES
.PHONY: synth floorplan place cts route eco final flow-clean

synth: $(SYNTH_ODB)
$(SYNTH_ODB): $(FLOW_STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	$(FLOW_PYTHON) flow/netlist_order.py $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth
	GATE_CHECK_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit -threads 1 scripts/gate_enable_check.tcl
	@mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)
	$(call keep_stage,1_synth,$@)

floorplan: $(FLOORPLAN_ODB)
$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.hash | $(SYNTH_ODB)
	$(FLOW_PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $(PLAN_DIR)
	$(ORFS) do-floorplan
	$(FLOW_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/2_floorplan.odb --synth-odb $(SYNTH_ODB) --outline
	$(call keep_stage,2_floorplan,$@)

place: $(PLACED_ODB)
$(PLACED_ODB): $(FLOW_STAMPS)/place.hash | $(FLOORPLAN_ODB)
	$(ORFS) do-place
	$(call keep_stage,3_place,$@)
	cp $(FLOW_BUILD)/reports/ihp-sg13g2/minerva_dem/base/scan_chains.txt $(dir $@)scan_chains.txt

cts: $(CTS_ODB)
$(CTS_ODB): $(FLOW_STAMPS)/cts.hash | $(PLACED_ODB)
	$(ORFS) do-cts
	$(call keep_stage,4_cts,$@)

route: $(ROUTED_ODB)
$(ROUTED_ODB): $(FLOW_STAMPS)/route.hash | $(CTS_ODB)
	$(ORFS) do-5_1_grt do-5_2_route
	@mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/5_2_route.odb $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(@:.odb=.sdc)

# The ECO reads the routed database, repairs timing on extracted parasitics, routes the changed
# nets, adds the filler cells and writes the flow's 5_route database. It runs four times, each round on a
# fresh extraction of the one before, because the rerouted nets come out slower than the estimates that a
# round repaired against (run V). The first round re-balances the clock trees, the second trims the re-balance
# pads that came out late and repairs setup to a margin, the third pads the clock leaves of registers that
# still miss setup where they have room (useful skew), and the third and fourth repair setup to the same
# margin. Those two are left out where the extraction of the round before already meets setup and hold.
eco: $(ECO_ODB)
$(ECO_ODB): $(FLOW_STAMPS)/eco.hash | $(ROUTED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_FROM=5_2_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_FROM=5_2_route ECO_TO=5_3_eco \
	  ECO_CLOCK=rebalance ECO_SETUP_MARGIN=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract ECO_FROM=5_3_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_FROM=5_3_eco ECO_TO=5_5_eco \
	  ECO_CLOCK=trim ECO_SETUP_MARGIN=0.15
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract ECO_FROM=5_5_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco ECO_FROM=5_5_eco ECO_TO=5_6_eco \
	  ECO_CLOCK=skew ECO_SETUP_MARGIN=0.15
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_extract ECO_FROM=5_6_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco ECO_FROM=5_6_eco ECO_TO=5_route \
	  ECO_CLOCK=none ECO_SETUP_MARGIN=0.15
	$(ORFS) do-5_route.sdc
	$(call keep_stage,5_route,$@)

final: $(FINAL_ODB)
$(FINAL_ODB): $(FLOW_STAMPS)/final.hash | $(ECO_ODB)
	$(ORFS) do-finish do-gds
	$(call keep_stage,6_final,$@)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final/minerva_dem.v
	openroad -python -no_splash -no_init -exit scripts/power_sources.py $@ $(BUILD)/final/minerva_dem.sources.toml

flow-clean:
	rm -rf $(FLOW_BUILD) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final
