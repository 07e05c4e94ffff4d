set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)

source flow/scripts/routing.tcl
routing_layers

# level's own steps ahead of global routing
if {[file exists flow/scripts/route_$::env(DESIGN_NAME).tcl]} {
  source flow/scripts/route_$::env(DESIGN_NAME).tcl
}

# The gcells between the burst buffers' pin rows have no vertical capacity at all, so the global
# router reports an overflow of one wherever a net crosses them. Those few are left to detailed
# routing, which has the real tracks, and any other overflow is reported in the log.
global_route -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt -allow_congestion -verbose

# repair on global-route wires; every moved cell is routed again
proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt -allow_congestion
}
estimate_parasitics -global_routing
# The margins cover the change from global-route estimates to extracted wires at the maximum RC,
# which left the burst buffers' read registers 30 percent over their capacitance limit (run S1).
repair_design -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
reroute_moved
estimate_parasitics -global_routing

# On global-route wires, setup repair strung 20 rebuffer cells in series on one path of the
# partition and then left it 0.96 ns short. Strings left by the tree's repair go, and repair here
# sizes, swaps, clones and splits, but inserts no rebuffer cells.
source flow/scripts/rebuffer_strings.tcl
if {[remove_rebuffer_strings]} {
  reroute_moved
  estimate_parasitics -global_routing
}
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -sequence unbuffer,sizedown,sizeup,swap,clone,split
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 20
reroute_moved

# antenna diodes, then the routed database
repair_antennas -iterations 5 -ratio_margin 30
reroute_moved
check_placement -verbose
source flow/scripts/check_supplies.tcl
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
write_db $::env(BUILD_DIR)/global_route.odb

detail_route route
write_db $::env(BUILD_DIR)/route.odb
