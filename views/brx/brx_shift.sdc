source /opt/signoff/sdc.tcl

# scan_clk is the only clock while shifting
create_clock -name scan_clk -period 40 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode 1 makes every clock_mux pass scan_clk and every reset_sync pass its pin, so the three
# functional clock pins reach no register and need no clock of their own
set_case_analysis 1 [get_ports scan_mode]

# scan_en 1 opens every clock_gate and makes every scan flop take SCD
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the port registers
set scan_edge [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_edge -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# the resets pass straight to the registers, driven by the tester on scan_clk
set reset_ports [get_ports {rst_core_n rst_chn_n rst_cfg_n}]
set_input_delay {*}$scan_edge -max 20.0 $reset_ports
set_input_delay {*}$scan_edge -min 0.0 $reset_ports

# functional ports, timed against scan_clk while shifting
set functional_inputs [get_ports {in_valid in_i[*] in_q[*] in_tag[*] out_ready cfg_req cfg_write cfg_addr[*]
  cfg_wdata[*]}]
set functional_outputs [get_ports {in_ready out_valid out_soft[*] out_tag[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$scan_edge -max 20.0 $functional_inputs
set_input_delay {*}$scan_edge -min 0.0 $functional_inputs
set_output_delay {*}$scan_edge -max 20.0 $functional_outputs
set_output_delay {*}$scan_edge -min 0.0 $functional_outputs
