###############################################################################
# Created by write_sdc
###############################################################################
current_design brx
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 8.3330 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.2500 clk_core
set_clock_uncertainty -hold 0.0500 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_chn -period 10.4160 [get_ports {clk_chn}]
set_clock_uncertainty -setup 0.3125 clk_chn
set_clock_uncertainty -hold 0.0500 clk_chn
set_propagated_clock [get_clocks {clk_chn}]
create_clock -name clk_cfg -period 20.0000 [get_ports {clk_cfg}]
set_clock_uncertainty -setup 0.6000 clk_cfg
set_clock_uncertainty -hold 0.0500 clk_cfg
set_propagated_clock [get_clocks {clk_cfg}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[0]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[10]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[11]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[12]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[13]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[14]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[15]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[1]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[2]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[3]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[4]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[5]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[6]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[7]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[8]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[9]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_req}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_req}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[0]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[10]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[11]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[12]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[13]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[14]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[15]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[16]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[17]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[18]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[19]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[1]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[20]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[21]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[22]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[23]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[24]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[25]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[26]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[27]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[28]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[29]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[2]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[30]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[31]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[3]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[4]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[5]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[6]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[7]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[8]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[9]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_write}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_write}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[0]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[10]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[11]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[12]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[13]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[14]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[15]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[1]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[2]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[3]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[4]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[5]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[6]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[7]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[8]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[9]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[0]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[10]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[11]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[12]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[13]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[14]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[15]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[1]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[2]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[3]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[4]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[5]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[6]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[7]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[8]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[9]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[0]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[10]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[11]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[12]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[13]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[14]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[15]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[1]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[2]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[3]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[4]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[5]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[6]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[7]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[8]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[9]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_tag[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_valid}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_ready}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -add_delay [get_ports {rst_cfg_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -add_delay [get_ports {rst_chn_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay [get_ports {rst_core_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_ack}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_ack}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[0]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[10]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[11]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[12]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[13]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[14]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[15]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[16]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[17]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[18]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[19]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[1]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[20]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[21]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[22]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[23]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[24]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[25]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[26]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[27]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[28]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[29]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[2]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[30]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[31]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[3]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[4]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[5]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[6]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[7]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[8]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[9]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {cfg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_ready}]
set_output_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {in_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[0]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[10]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[11]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[12]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[13]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[14]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[15]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[16]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[17]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[18]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[19]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[1]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[20]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[21]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[22]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[23]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[24]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[25]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[26]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[27]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[28]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[29]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[2]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[30]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[31]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[32]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[33]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[34]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[35]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[36]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[37]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[38]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[39]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[3]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[40]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[41]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[42]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[43]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[44]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[45]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[46]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[47]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[48]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[49]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[4]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[50]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[51]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[52]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[53]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[54]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[55]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[56]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[57]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[58]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[59]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[5]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[60]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[61]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[62]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[63]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[6]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[7]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[8]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[9]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_soft[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[0]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[10]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[11]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[12]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[13]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[14]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[15]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[1]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[2]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[3]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[4]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[5]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[6]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[7]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[8]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[9]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_tag[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_valid}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {out_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_chn}] -min -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 4.2000 -clock [get_clocks {clk_chn}] -max -add_delay -reference_pin [get_pins {u_ingress/word[279]$_DFF_P_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 9.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_register_file/cfg_rdata[17]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_tracking/loop_gain[2]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_multicycle_path -hold\
    -from [list [get_cells {u_tracking/loop_base[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[0]$_DFFE_PP__6396}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP__6397}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP__6398}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP__6399}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP__6400}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP__6401}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP__6402}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P_}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P__6403}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP__6404}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP__6405}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP__6406}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP__6407}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP__6408}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP__6409}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP__6410}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP__6411}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP__6412}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP__6413}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP__6414}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP__6415}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP__6416}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP__6417}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP__6418}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP__6419}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP__6420}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP__6421}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP__6422}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP__6423}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP__6424}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP__6425}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP__6426}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP__6427}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP__6428}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP__6429}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP__6430}]\
           [get_cells {u_tracking/loop_step[0]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[1]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[2]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP__6431}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP__6432}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP__6433}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP__6434}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP__6435}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP__6436}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP__6437}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP__6438}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP__6439}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP__6440}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP__6441}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP__6442}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP__6443}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP__6444}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP__6445}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP__6446}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP__6447}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP__6807}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP__6808}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP__6809}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP__6810}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP__6811}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP__6812}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP__6813}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP__6814}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP__6815}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP__6816}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP__6817}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP__6818}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP__6819}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP__6820}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP__6821}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP__6822}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP__6823}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP__6824}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP__6825}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP__6826}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP__6827}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP__6828}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP__6829}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP__6830}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP__6831}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP__6832}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP__6833}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP__6834}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP__6835}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP__6836}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP__6837}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP__6838}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP__6839}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP__6840}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP__6841}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP__6842}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP__6843}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP__6844}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP__6845}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP__6846}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP__6847}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP__6848}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP__6849}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP__6850}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP__6851}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP__6852}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP__6853}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP__6854}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP__6855}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP__6856}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP__6857}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP__6858}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP__6859}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP__6860}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP__6861}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP__6862}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP__6863}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP__6864}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP__6865}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP__6866}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP__6867}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP__6868}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP__6869}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP__6870}]]\
    -to [list [get_cells {u_tracking/loop_base[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[0]$_DFFE_PP__6396}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP__6397}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP__6398}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP__6399}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP__6400}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP__6401}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP__6402}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P_}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P__6403}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP__6404}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP__6405}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP__6406}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP__6407}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP__6408}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP__6409}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP__6410}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP__6411}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP__6412}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP__6413}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP__6414}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP__6415}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP__6416}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP__6417}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP__6418}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP__6419}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP__6420}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP__6421}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP__6422}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP__6423}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP__6424}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP__6425}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP__6426}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP__6427}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP__6428}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP__6429}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP__6430}]\
           [get_cells {u_tracking/loop_step[0]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[1]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[2]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP__6431}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP__6432}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP__6433}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP__6434}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP__6435}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP__6436}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP__6437}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP__6438}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP__6439}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP__6440}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP__6441}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP__6442}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP__6443}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP__6444}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP__6445}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP__6446}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP__6447}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP__6807}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP__6808}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP__6809}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP__6810}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP__6811}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP__6812}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP__6813}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP__6814}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP__6815}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP__6816}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP__6817}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP__6818}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP__6819}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP__6820}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP__6821}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP__6822}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP__6823}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP__6824}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP__6825}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP__6826}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP__6827}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP__6828}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP__6829}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP__6830}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP__6831}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP__6832}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP__6833}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP__6834}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP__6835}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP__6836}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP__6837}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP__6838}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP__6839}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP__6840}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP__6841}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP__6842}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP__6843}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP__6844}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP__6845}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP__6846}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP__6847}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP__6848}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP__6849}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP__6850}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP__6851}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP__6852}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP__6853}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP__6854}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP__6855}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP__6856}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP__6857}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP__6858}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP__6859}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP__6860}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP__6861}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP__6862}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP__6863}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP__6864}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP__6865}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP__6866}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP__6867}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP__6868}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP__6869}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP__6870}]] 3
set_multicycle_path -setup\
    -from [list [get_cells {u_tracking/loop_base[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[0]$_DFFE_PP__6396}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP__6397}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP__6398}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP__6399}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP__6400}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP__6401}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP__6402}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P_}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P__6403}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP__6404}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP__6405}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP__6406}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP__6407}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP__6408}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP__6409}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP__6410}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP__6411}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP__6412}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP__6413}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP__6414}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP__6415}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP__6416}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP__6417}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP__6418}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP__6419}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP__6420}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP__6421}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP__6422}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP__6423}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP__6424}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP__6425}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP__6426}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP__6427}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP__6428}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP__6429}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP__6430}]\
           [get_cells {u_tracking/loop_step[0]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[1]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[2]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP__6431}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP__6432}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP__6433}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP__6434}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP__6435}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP__6436}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP__6437}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP__6438}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP__6439}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP__6440}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP__6441}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP__6442}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP__6443}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP__6444}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP__6445}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP__6446}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP__6447}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP__6807}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP__6808}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP__6809}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP__6810}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP__6811}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP__6812}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP__6813}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP__6814}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP__6815}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP__6816}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP__6817}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP__6818}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP__6819}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP__6820}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP__6821}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP__6822}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP__6823}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP__6824}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP__6825}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP__6826}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP__6827}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP__6828}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP__6829}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP__6830}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP__6831}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP__6832}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP__6833}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP__6834}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP__6835}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP__6836}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP__6837}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP__6838}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP__6839}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP__6840}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP__6841}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP__6842}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP__6843}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP__6844}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP__6845}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP__6846}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP__6847}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP__6848}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP__6849}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP__6850}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP__6851}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP__6852}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP__6853}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP__6854}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP__6855}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP__6856}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP__6857}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP__6858}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP__6859}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP__6860}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP__6861}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP__6862}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP__6863}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP__6864}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP__6865}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP__6866}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP__6867}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP__6868}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP__6869}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP__6870}]]\
    -to [list [get_cells {u_tracking/loop_base[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[0]$_DFFE_PP__6396}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[10]$_DFFE_PP__6397}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[11]$_DFFE_PP__6398}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[12]$_DFFE_PP__6399}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[13]$_DFFE_PP__6400}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[14]$_DFFE_PP__6401}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[15]$_DFFE_PP__6402}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P_}]\
           [get_cells {u_tracking/loop_base[16]$_SDFFCE_PN0P__6403}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[1]$_DFFE_PP__6404}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[2]$_DFFE_PP__6405}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[3]$_DFFE_PP__6406}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[4]$_DFFE_PP__6407}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[5]$_DFFE_PP__6408}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[6]$_DFFE_PP__6409}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[7]$_DFFE_PP__6410}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[8]$_DFFE_PP__6411}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_base[9]$_DFFE_PP__6412}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[0]$_DFFE_PP__6413}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_field[1]$_DFFE_PP__6414}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[0]$_DFFE_PP__6415}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[10]$_DFFE_PP__6416}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[11]$_DFFE_PP__6417}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[12]$_DFFE_PP__6418}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[13]$_DFFE_PP__6419}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[14]$_DFFE_PP__6420}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[15]$_DFFE_PP__6421}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[1]$_DFFE_PP__6422}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[2]$_DFFE_PP__6423}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[3]$_DFFE_PP__6424}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[4]$_DFFE_PP__6425}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[5]$_DFFE_PP__6426}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[6]$_DFFE_PP__6427}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[7]$_DFFE_PP__6428}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[8]$_DFFE_PP__6429}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_gain[9]$_DFFE_PP__6430}]\
           [get_cells {u_tracking/loop_step[0]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[1]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_step[2]$_DFFE_PN0P_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[0]$_DFFE_PP__6431}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[10]$_DFFE_PP__6432}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[11]$_DFFE_PP__6433}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[12]$_DFFE_PP__6434}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[13]$_DFFE_PP__6435}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[14]$_DFFE_PP__6436}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[15]$_DFFE_PP__6437}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[16]$_DFFE_PP__6438}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[1]$_DFFE_PP__6439}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[2]$_DFFE_PP__6440}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[3]$_DFFE_PP__6441}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[4]$_DFFE_PP__6442}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[5]$_DFFE_PP__6443}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[6]$_DFFE_PP__6444}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[7]$_DFFE_PP__6445}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[8]$_DFFE_PP__6446}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/loop_value[9]$_DFFE_PP__6447}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[0]$_DFFE_PP__6807}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[10]$_DFFE_PP__6808}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[11]$_DFFE_PP__6809}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[12]$_DFFE_PP__6810}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[13]$_DFFE_PP__6811}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[14]$_DFFE_PP__6812}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[15]$_DFFE_PP__6813}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[16]$_DFFE_PP__6814}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[17]$_DFFE_PP__6815}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[18]$_DFFE_PP__6816}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[19]$_DFFE_PP__6817}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[1]$_DFFE_PP__6818}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[20]$_DFFE_PP__6819}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[21]$_DFFE_PP__6820}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[22]$_DFFE_PP__6821}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[23]$_DFFE_PP__6822}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[24]$_DFFE_PP__6823}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[25]$_DFFE_PP__6824}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[26]$_DFFE_PP__6825}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[27]$_DFFE_PP__6826}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[28]$_DFFE_PP__6827}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[29]$_DFFE_PP__6828}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[2]$_DFFE_PP__6829}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[30]$_DFFE_PP__6830}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[31]$_DFFE_PP__6831}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[32]$_DFFE_PP__6832}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[33]$_DFFE_PP__6833}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[34]$_DFFE_PP__6834}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[35]$_DFFE_PP__6835}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[36]$_DFFE_PP__6836}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[37]$_DFFE_PP__6837}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[38]$_DFFE_PP__6838}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[39]$_DFFE_PP__6839}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[3]$_DFFE_PP__6840}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[40]$_DFFE_PP__6841}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[41]$_DFFE_PP__6842}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[42]$_DFFE_PP__6843}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[43]$_DFFE_PP__6844}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[44]$_DFFE_PP__6845}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[45]$_DFFE_PP__6846}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[46]$_DFFE_PP__6847}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[47]$_DFFE_PP__6848}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[48]$_DFFE_PP__6849}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[49]$_DFFE_PP__6850}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[4]$_DFFE_PP__6851}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[50]$_DFFE_PP__6852}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[51]$_DFFE_PP__6853}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[52]$_DFFE_PP__6854}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[53]$_DFFE_PP__6855}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[54]$_DFFE_PP__6856}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[55]$_DFFE_PP__6857}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[56]$_DFFE_PP__6858}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[57]$_DFFE_PP__6859}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[58]$_DFFE_PP__6860}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[59]$_DFFE_PP__6861}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[5]$_DFFE_PP__6862}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[60]$_DFFE_PP__6863}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[61]$_DFFE_PP__6864}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[62]$_DFFE_PP__6865}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[63]$_DFFE_PP__6866}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[6]$_DFFE_PP__6867}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[7]$_DFFE_PP__6868}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[8]$_DFFE_PP__6869}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP_}]\
           [get_cells {u_tracking/write_data[9]$_DFFE_PP__6870}]] 4
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_chn}] 8.3330
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_cfg}] 8.3330
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_chn}]\
    -to [get_clocks {clk_core}] 8.3330
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_cfg}]\
    -to [get_clocks {clk_core}] 8.3330
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_chn_n}]\
           [get_ports {rst_core_n}]] 8.3330
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -to [list [get_clocks {clk_cfg}]\
           [get_clocks {clk_chn}]]
set_false_path -hold\
    -from [list [get_clocks {clk_cfg}]\
           [get_clocks {clk_chn}]]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_chn_n}]\
           [get_ports {rst_core_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {cfg_ack}]
set_load -pin_load 0.0200 [get_ports {in_ready}]
set_load -pin_load 0.0200 [get_ports {out_valid}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[31]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[30]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[29]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[28]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[27]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[26]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[25]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[24]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[23]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[22]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[21]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[20]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[19]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[18]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[17]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[16]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[15]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[14]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[13]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[12]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[11]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[10]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[9]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[8]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[7]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[6]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[5]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[4]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[3]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[2]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[1]}]
set_load -pin_load 0.0200 [get_ports {cfg_rdata[0]}]
set_load -pin_load 0.0200 [get_ports {out_soft[63]}]
set_load -pin_load 0.0200 [get_ports {out_soft[62]}]
set_load -pin_load 0.0200 [get_ports {out_soft[61]}]
set_load -pin_load 0.0200 [get_ports {out_soft[60]}]
set_load -pin_load 0.0200 [get_ports {out_soft[59]}]
set_load -pin_load 0.0200 [get_ports {out_soft[58]}]
set_load -pin_load 0.0200 [get_ports {out_soft[57]}]
set_load -pin_load 0.0200 [get_ports {out_soft[56]}]
set_load -pin_load 0.0200 [get_ports {out_soft[55]}]
set_load -pin_load 0.0200 [get_ports {out_soft[54]}]
set_load -pin_load 0.0200 [get_ports {out_soft[53]}]
set_load -pin_load 0.0200 [get_ports {out_soft[52]}]
set_load -pin_load 0.0200 [get_ports {out_soft[51]}]
set_load -pin_load 0.0200 [get_ports {out_soft[50]}]
set_load -pin_load 0.0200 [get_ports {out_soft[49]}]
set_load -pin_load 0.0200 [get_ports {out_soft[48]}]
set_load -pin_load 0.0200 [get_ports {out_soft[47]}]
set_load -pin_load 0.0200 [get_ports {out_soft[46]}]
set_load -pin_load 0.0200 [get_ports {out_soft[45]}]
set_load -pin_load 0.0200 [get_ports {out_soft[44]}]
set_load -pin_load 0.0200 [get_ports {out_soft[43]}]
set_load -pin_load 0.0200 [get_ports {out_soft[42]}]
set_load -pin_load 0.0200 [get_ports {out_soft[41]}]
set_load -pin_load 0.0200 [get_ports {out_soft[40]}]
set_load -pin_load 0.0200 [get_ports {out_soft[39]}]
set_load -pin_load 0.0200 [get_ports {out_soft[38]}]
set_load -pin_load 0.0200 [get_ports {out_soft[37]}]
set_load -pin_load 0.0200 [get_ports {out_soft[36]}]
set_load -pin_load 0.0200 [get_ports {out_soft[35]}]
set_load -pin_load 0.0200 [get_ports {out_soft[34]}]
set_load -pin_load 0.0200 [get_ports {out_soft[33]}]
set_load -pin_load 0.0200 [get_ports {out_soft[32]}]
set_load -pin_load 0.0200 [get_ports {out_soft[31]}]
set_load -pin_load 0.0200 [get_ports {out_soft[30]}]
set_load -pin_load 0.0200 [get_ports {out_soft[29]}]
set_load -pin_load 0.0200 [get_ports {out_soft[28]}]
set_load -pin_load 0.0200 [get_ports {out_soft[27]}]
set_load -pin_load 0.0200 [get_ports {out_soft[26]}]
set_load -pin_load 0.0200 [get_ports {out_soft[25]}]
set_load -pin_load 0.0200 [get_ports {out_soft[24]}]
set_load -pin_load 0.0200 [get_ports {out_soft[23]}]
set_load -pin_load 0.0200 [get_ports {out_soft[22]}]
set_load -pin_load 0.0200 [get_ports {out_soft[21]}]
set_load -pin_load 0.0200 [get_ports {out_soft[20]}]
set_load -pin_load 0.0200 [get_ports {out_soft[19]}]
set_load -pin_load 0.0200 [get_ports {out_soft[18]}]
set_load -pin_load 0.0200 [get_ports {out_soft[17]}]
set_load -pin_load 0.0200 [get_ports {out_soft[16]}]
set_load -pin_load 0.0200 [get_ports {out_soft[15]}]
set_load -pin_load 0.0200 [get_ports {out_soft[14]}]
set_load -pin_load 0.0200 [get_ports {out_soft[13]}]
set_load -pin_load 0.0200 [get_ports {out_soft[12]}]
set_load -pin_load 0.0200 [get_ports {out_soft[11]}]
set_load -pin_load 0.0200 [get_ports {out_soft[10]}]
set_load -pin_load 0.0200 [get_ports {out_soft[9]}]
set_load -pin_load 0.0200 [get_ports {out_soft[8]}]
set_load -pin_load 0.0200 [get_ports {out_soft[7]}]
set_load -pin_load 0.0200 [get_ports {out_soft[6]}]
set_load -pin_load 0.0200 [get_ports {out_soft[5]}]
set_load -pin_load 0.0200 [get_ports {out_soft[4]}]
set_load -pin_load 0.0200 [get_ports {out_soft[3]}]
set_load -pin_load 0.0200 [get_ports {out_soft[2]}]
set_load -pin_load 0.0200 [get_ports {out_soft[1]}]
set_load -pin_load 0.0200 [get_ports {out_soft[0]}]
set_load -pin_load 0.0200 [get_ports {out_tag[15]}]
set_load -pin_load 0.0200 [get_ports {out_tag[14]}]
set_load -pin_load 0.0200 [get_ports {out_tag[13]}]
set_load -pin_load 0.0200 [get_ports {out_tag[12]}]
set_load -pin_load 0.0200 [get_ports {out_tag[11]}]
set_load -pin_load 0.0200 [get_ports {out_tag[10]}]
set_load -pin_load 0.0200 [get_ports {out_tag[9]}]
set_load -pin_load 0.0200 [get_ports {out_tag[8]}]
set_load -pin_load 0.0200 [get_ports {out_tag[7]}]
set_load -pin_load 0.0200 [get_ports {out_tag[6]}]
set_load -pin_load 0.0200 [get_ports {out_tag[5]}]
set_load -pin_load 0.0200 [get_ports {out_tag[4]}]
set_load -pin_load 0.0200 [get_ports {out_tag[3]}]
set_load -pin_load 0.0200 [get_ports {out_tag[2]}]
set_load -pin_load 0.0200 [get_ports {out_tag[1]}]
set_load -pin_load 0.0200 [get_ports {out_tag[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[23]}]
set_load -pin_load 0.0200 [get_ports {scan_out[22]}]
set_load -pin_load 0.0200 [get_ports {scan_out[21]}]
set_load -pin_load 0.0200 [get_ports {scan_out[20]}]
set_load -pin_load 0.0200 [get_ports {scan_out[19]}]
set_load -pin_load 0.0200 [get_ports {scan_out[18]}]
set_load -pin_load 0.0200 [get_ports {scan_out[17]}]
set_load -pin_load 0.0200 [get_ports {scan_out[16]}]
set_load -pin_load 0.0200 [get_ports {scan_out[15]}]
set_load -pin_load 0.0200 [get_ports {scan_out[14]}]
set_load -pin_load 0.0200 [get_ports {scan_out[13]}]
set_load -pin_load 0.0200 [get_ports {scan_out[12]}]
set_load -pin_load 0.0200 [get_ports {scan_out[11]}]
set_load -pin_load 0.0200 [get_ports {scan_out[10]}]
set_load -pin_load 0.0200 [get_ports {scan_out[9]}]
set_load -pin_load 0.0200 [get_ports {scan_out[8]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_req}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_write}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_chn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_cfg_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_chn_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_addr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_q[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tag[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
