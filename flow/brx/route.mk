# layouts of the memories
export SRAM_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# the tree, repair and routing need the partition's views from its final database
export FINAL_VIEWS = build/eq_channel/final
export PARTITION_GDS = build/eq_channel/final.gds
TREE_INPUTS = $(FINAL_VIEWS)/clock_latency_slow.txt $(FINAL_VIEWS)/eq_channel.lef

# clock tree
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_DISTANCE = 300
export CTS_CLUSTER_DIAMETER = 60

# clock muxes whose scan_clk input is delayed to the clk_core leaves' latency in shift mode
export SHIFT_BALANCE = u_clock_reset.u_mux_chn.u_cell u_clock_reset.u_mux_cfg.u_cell

# hold margin at the tree, kept for the change from estimated to extracted wires
export HOLD_MARGIN = 0.08

# routing
export ROUTE_HOLD_MARGIN = 0.04
