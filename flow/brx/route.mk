# layouts of the memories
export SRAM_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# the tree, repair and routing read the partition's views from its final database
export FINAL_VIEWS = build/eq_channel/final
export CORNER_SLOW_LIBS = $(subst $(PARTITION_VIEWS)/,$(FINAL_VIEWS)/,$(SLOW_LIB_FILES))
export CORNER_FAST_LIBS = $(subst $(PARTITION_VIEWS)/,$(FINAL_VIEWS)/,$(FAST_LIB_FILES))
export PARTITION_GDS = build/eq_channel/final.gds
TREE_INPUTS = $(FINAL_VIEWS)/clock_latency_slow.txt $(FINAL_VIEWS)/eq_channel.lef

# clock tree
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_DISTANCE = 300
export CTS_CLUSTER_DIAMETER = 60

# hold margin at the tree, kept for the change from estimated to extracted wires
export HOLD_MARGIN = 0.08

# routing
export ROUTE_HOLD_MARGIN = 0.04
