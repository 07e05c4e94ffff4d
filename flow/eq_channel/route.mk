# layouts of the memories
export SRAM_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# clock tree
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_DISTANCE = 100
export CTS_CLUSTER_DIAMETER = 60

# hold margin at the tree, kept for the change from estimated to extracted wires
export HOLD_MARGIN = 0.08

# routing
export ROUTE_HOLD_MARGIN = 0.04
