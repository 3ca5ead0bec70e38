# CLOCKS
create_clock -name clk_core -period 6.944 [get_ports clk_core]
create_clock -name clk_ring -period 41.666 [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: both root muxes pass the functional clocks and every regional gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# west sample port
set sample_ports [get_ports {sample_i[*] sample_q[*] sample_gain[*] sample_valid sample_burst_start}]
set_input_delay {*}$core_outside -max 3.1 $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# east LLR port
set llr_outputs [get_ports {llr_data[*] llr_mod[*] llr_valid}]
set_output_delay {*}$core_outside -max 3.5 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports llr_ready]

# east link control
set link_ports [get_ports {link_enable link_abort}]
set_input_delay {*}$core_outside -max 3.8 $link_ports
set_input_delay {*}$core_outside -min 0.0 $link_ports

# north register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# south scan ports
# The scan ports carry no traffic in this mode. They get half a clk_core period so that every endpoint stays timed.
# Chain 7 holds the clk_ring flops, so its ports are timed against clk_ring.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.472 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 3.472 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_input_delay {*}$ring_outside -max 3.472 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 3.472 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through two-flop synchronizers in each receiving clock.
# The bound keeps the raw reset within one clk_core period of every synchronizer, and its hold check is removed
# because the synchronizers resolve the release.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay 6.944 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# RING CROSSING
# The ring node and the register bank exchange a four-phase request and acknowledge through two-flop
# synchronizers, and the held write flag, address, write data and read data do not change while the handshake runs.
# The register specification (Register ring and register bank, section Crossing constraints) bounds every path of
# the crossing at one clk_core period, in both directions: request into the first stage of its synchronizer on
# clk_on_east, acknowledge into the first stage of its synchronizer on clk_ring, the held write flag, address and
# write data into the core, and the read data register into the node. Acknowledge then rises or falls at most
# 6.944 + 20.8 + 6.944 = 34.7 ns after the ring edge that moved request, before the next ring edge at 41.7 ns,
# which keeps the handshake's ring cycles (same specification, section Handshake). Hold is not checked because
# the clocks are asynchronous.
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
