RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/minerva_dem_func.sdc
export SYNTH_REPEATABLE_BUILD = 1

# The default ABC script gives slow logic on this kit, and the area script maps for delay.
export ABC_AREA = 1

# Booth multipliers take the block from 86,700 to 75,500 logic cells; the
# Kogge-Stone carry map is the flow's default, repeated here because this
# variable replaces it.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
