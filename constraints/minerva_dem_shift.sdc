# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: both root muxes select scan_clk, every regional gate is held open through its test enable and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# The tester holds both resets released for the whole shift, so the bypassed reset nets stay constant.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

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
set scan_outside [at_mean_arrival scan_clk]

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_outside -max 10.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 10.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# functional ports
# Functional inputs and outputs are not exercised during shift. They get the tester's budget against scan_clk so
# that the pin registers, which are chain members, keep their checks.
set functional_inputs [get_ports {sample_i[*] sample_q[*] sample_gain[*] sample_valid sample_burst_start llr_ready link_enable link_abort ring_in_valid ring_in_data[*]}]
set functional_outputs [get_ports {llr_data[*] llr_mod[*] llr_valid ring_out_valid ring_out_data[*]}]
set_input_delay {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs
