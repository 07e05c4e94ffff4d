read_db $::env(RESET_DATABASE)
write_verilog -remove_cells {sg13g2_fill_*} $::env(RESET_NETLIST)
