source /opt/signoff/sdc.tcl

# scan_clk reaches the partition through the top's clock mux and regional gate
create_clock -name scan_clk -period 40 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every scan flop takes its SCD input while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the port registers
set scan_edge [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_edge -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# functional ports, timed against scan_clk while shifting
set held_inputs [get_ports {burst_valid burst_data[*] burst_header burst_abort soft_ready meas_ready}]
set held_outputs [get_ports {burst_ready soft_valid soft_data[*] soft_tag[*] soft_last meas_valid meas_tag[*]
  meas_timing[*] meas_freq[*] meas_power[*] status_free status_busy}]
set_input_delay {*}$scan_edge -max 20.0 $held_inputs
set_input_delay {*}$scan_edge -min 0.0 $held_inputs
set_output_delay {*}$scan_edge -max 20.0 $held_outputs
set_output_delay {*}$scan_edge -min 0.0 $held_outputs

# the top passes rst_core_n straight from its pin while scan_mode is 1
set_input_delay {*}$scan_edge -max 20.0 [get_ports rst_core_n]
set_input_delay {*}$scan_edge -min 0.0 [get_ports rst_core_n]
