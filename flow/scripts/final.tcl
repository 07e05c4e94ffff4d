set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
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

# Extraction takes the kit's resistance for each cut, as sign-off does; the database is already
# written, so the change stays in this session.
source flow/scripts/corner_rc.tcl
dict for {cut ohms} [dict merge {Cont 22.0} $::cut_resistance_ohm] {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

# the slow and fast corners' copies with capacitance scaled, as sign-off scales its own
foreach corner {slow fast} {
  set scale [dict get $::corner_cap_scale $corner]
  set source [open $::env(BUILD_DIR)/final.spef]
  set target [open $::env(BUILD_DIR)/final_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$scaled} {
    error "final.spef has no line '*C_UNIT 1 PF' to scale"
  }
}
report_tns
report_wns
report_worst_slack -min
report_clock_skew
file rename -force $::env(BUILD_DIR)/final.odb.next $::env(BUILD_DIR)/final.odb
