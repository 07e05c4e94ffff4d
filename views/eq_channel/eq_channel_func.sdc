source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held low in functional operation, so that every scan flop captures its D input and
# the shift paths are timed only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the port registers
set core_edge [at_mean_arrival clk_core]

# burst_ from the dispatcher
set burst_inputs [get_ports {burst_valid burst_data[*] burst_header burst_abort}]
set_input_delay {*}$core_edge -max 4.2 $burst_inputs
set_input_delay {*}$core_edge -min 0.0 $burst_inputs
set_output_delay {*}$core_edge -max 4.2 [get_ports burst_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports burst_ready]

# soft_ to the output merge
set soft_outputs [get_ports {soft_valid soft_data[*] soft_tag[*] soft_last}]
set_output_delay {*}$core_edge -max 4.2 $soft_outputs
set_output_delay {*}$core_edge -min 0.0 $soft_outputs
set_input_delay {*}$core_edge -max 4.2 [get_ports soft_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports soft_ready]

# meas_ to tracking
set meas_outputs [get_ports {meas_valid meas_tag[*] meas_timing[*] meas_freq[*] meas_power[*]}]
set_output_delay {*}$core_edge -max 4.2 $meas_outputs
set_output_delay {*}$core_edge -min 0.0 $meas_outputs
set_input_delay {*}$core_edge -max 4.2 [get_ports meas_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports meas_ready]

# status_ to the dispatcher
set status_outputs [get_ports {status_free status_busy}]
set_output_delay {*}$core_edge -max 4.2 $status_outputs
set_output_delay {*}$core_edge -min 0.0 $status_outputs

# rst_core_n comes from the synchronizer at the top and is released on a clk_core edge, so it is
# timed for recovery and removal like a data input
set_input_delay {*}$core_edge -max 4.2 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]

# scan chains in capture
set_input_delay {*}$core_edge -max 4.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
