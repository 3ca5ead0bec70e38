export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
