source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_chn -period 10.416 [get_ports clk_chn]
create_clock -name clk_cfg -period 20 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3125 [get_clocks clk_chn]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_chn clk_cfg}]

# The regional gates and the ingress word gates are sg13g2_slgcp_1 cells, whose library check on
# GATE times each enable at the gate's own clock arrival, so they need no constraint of their own.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode 0 makes each clock_mux pass its functional clock and each reset_sync drive its own
# second stage, so scan_clk and the reset bypass reach no register. The muxes need no generated
# clocks or clock groups because only one input can be active in a mode.
set_case_analysis 0 [get_ports scan_mode]

# scan_en 0 closes the test enable of every clock_gate and makes every scan flop capture D
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the port registers
set core_edge [at_mean_arrival clk_core]
set chn_edge [at_mean_arrival clk_chn]
set cfg_edge [at_mean_arrival clk_cfg]

# in_ samples on clk_chn
set sample_inputs [get_ports {in_valid in_i[*] in_q[*] in_tag[*]}]
set_input_delay {*}$chn_edge -max 4.2 $sample_inputs
set_input_delay {*}$chn_edge -min 0.0 $sample_inputs
set_output_delay {*}$chn_edge -max 4.2 [get_ports in_ready]
set_output_delay {*}$chn_edge -min 0.0 [get_ports in_ready]

# out_ soft values on clk_core
set soft_outputs [get_ports {out_valid out_soft[*] out_tag[*]}]
set_output_delay {*}$core_edge -max 4.2 $soft_outputs
set_output_delay {*}$core_edge -min 0.0 $soft_outputs
set_input_delay {*}$core_edge -max 4.2 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]

# cfg_ register port on clk_cfg
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 9.0 $register_inputs
set_input_delay {*}$cfg_edge -min 0.0 $register_inputs
set_output_delay {*}$cfg_edge -max 9.0 $register_outputs
set_output_delay {*}$cfg_edge -min 0.0 $register_outputs

# scan chains in capture, each against the clock of its own domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$core_edge -max 4.2 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 4.2 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$chn_edge -max 4.2 [get_ports {scan_in[21]}]
set_input_delay {*}$chn_edge -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$chn_edge -max 4.2 [get_ports {scan_out[21]}]
set_output_delay {*}$chn_edge -min 0.0 [get_ports {scan_out[21]}]
set_input_delay {*}$cfg_edge -max 9.0 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$cfg_edge -max 9.0 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {scan_out[22] scan_out[23]}]

# The resets are asserted asynchronously and reach only reset_sync cells, whose second stage
# releases each domain. Each pin has an arrival on the clock of its own synchronizer and is bounded
# by one clk_core period, so that an assertion reaches every synchronizer within a cycle, and hold
# is left to the synchronizers.
set reset_ports [get_ports {rst_core_n rst_chn_n rst_cfg_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_chn [get_ports rst_chn_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The sample FIFO crosses between clk_chn and clk_core by Gray pointers through sync_bit, and its
# words are read two synchronizer stages after they were written. Bound every crossing by the
# clk_core period so that the pointer bits skew by less than one cycle of the receiver, and leave
# hold to the synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_chn] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_chn]
set_false_path -hold -from [get_clocks clk_chn] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_chn]

# The register port crosses to clk_core by a four-phase handshake, and the core reads the
# configuration as quasi-static data behind the synchronized enable. Bound every crossing by the
# clk_core period, so that held data settles before the synchronized request is seen, and leave
# hold to the handshake.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The loop filters in tracking register their results on a one-in-four enable, and their source
# registers change only on enabled cycles (asserted in the bench), so paths between them have four
# cycles for setup and keep the hold check of the launching edge. The netlist names the loop_result
# registers after the write_data port that they drive.
set loop_registers [get_cells {u_tracking/loop_* u_tracking/write_data*}]
set_multicycle_path -setup 4 -from $loop_registers -to $loop_registers
set_multicycle_path -hold 3 -from $loop_registers -to $loop_registers
