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

# Slew and capacitance margin of repair at global route, in percent. With 30, four read registers
# in the pin channel came out of routing 13 to 26 percent over their capacitance limit, and one
# SRAM address pin 15 percent over its slew limit (run S4).
export ROUTE_REPAIR_MARGIN = 50

# The tree's nets run on Metal4 and Metal5. On Metal2 and Metal3 the nets that cross the burst
# buffers to reach the pin channel put its leaves 0.35 ns after the others (run S4).
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
