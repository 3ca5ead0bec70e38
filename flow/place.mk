export PLACE_DENSITY = 0.60
# The SRAM pin cells move before the chains are stitched, so that the chains follow their new places, and
# ahead of the resizer, which then buffers the wires that the move lengthened.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# The timing-driven placement keeps the buffers of its design repair only below an overflow of 0.3, that is from
# its second round. Kept from the first round, at an overflow of 0.63, the fanout trees of the control nets were
# built on a clumped placement and strung out as the cells spread, with sg13g2_buf_1 cells driving up to 300 fF
# (run S). With none kept, the resizer alone built the trees and placed setup fell to -3.8 ns (run U1).
export GPL_KEEP_OVERFLOW = 0.3
