set stage_input $::env(BUILD_DIR)/global_place.odb
source flow/scripts/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair puts its buffers beside their drivers, which for the burst buffers' pins lie in the pin
# channel or on the SRAMs on either side of it. Those buffers join the channel's group, because the
# legalizer could neither move them out of that exclusive region nor off the SRAMs.
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup pin_channel]
  if {$group eq "NULL"} {
    return
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set reach 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set reach [expr {max($reach, [[$inst getMaster] getHeight] + 2 * int($::env(MACRO_HALO) * [$block getDefUnits]))}]
    }
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && $x >= [$box xMin] && $x < [$box xMax]
        && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      $group addInst $inst
    }
  }
}

# port buffers, slew, capacitance and fanout
buffer_ports

# Repair passes over a net under case analysis, and scan_mode is held in every mode although its
# net spans the top, so it is released for this repair alone.
set held_mode [expr {[$block findBTerm scan_mode] ne "NULL"}]
if {$held_mode} {
  unset_case_analysis [get_ports scan_mode]
}
repair_design -slew_margin 10 -cap_margin 10
if {$held_mode} {
  set_case_analysis 0 [get_ports scan_mode]
}
adopt_channel_cells
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Setup repair here strings dozens of rebuffer cells one after another on some critical paths
# and then gives up on them. Every string of four or more goes, and a second pass repairs without
# inserting buffers.
source flow/scripts/rebuffer_strings.tcl
remove_rebuffer_strings
adopt_channel_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -sequence unbuffer,sizedown,sizeup,swap,clone,split

# legal placement
adopt_channel_cells
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/scripts/check_supplies.tcl

estimate_parasitics -placement
source flow/scripts/report_place.tcl

write_db $::env(BUILD_DIR)/place.odb
