set ::clock_tree_built 1
set stage_input $::env(FINAL_INPUT)
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Verilog has one name space for instances and nets, and the tree's own buffers share their
# nets' names
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# fill cells only: decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
source flow/scripts/check_supplies.tcl

# database and DEF ahead of extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/final.odb.next
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD_DIR)/final.v

# parasitics as sign-off extracts them, for each corner; the database is already written
source flow/scripts/extract.tcl
extract_corner_spefs $::env(BUILD_DIR)/final
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}

report_tns
report_wns
report_worst_slack -min
report_clock_skew
file rename -force $::env(BUILD_DIR)/final.odb.next $::env(BUILD_DIR)/final.odb
