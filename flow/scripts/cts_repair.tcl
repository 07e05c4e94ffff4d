# Timing is read in a session of its own on the tree's database, because in the session that
# built the tree the gated branches read several nanoseconds of latency that a fresh session does
# not show.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/tree.odb
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)

# the top's own leaves are delayed to the partitions' leaves
if {[file exists flow/scripts/balance_$::env(DESIGN_NAME).tcl]} {
  source flow/scripts/balance_$::env(DESIGN_NAME).tcl
  balance_taps
}
estimate_parasitics -placement
detailed_placement

# setup at the slow corner, then hold at both with a margin for routing
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/scripts/check_supplies.tcl

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_tns
report_wns
report_worst_slack -min
write_db $::env(BUILD_DIR)/cts.odb
