# Antenna diodes on the nets into input pins that fail the kit's antenna rule (cumulative metal
# over gate area, at most 200) when only diffusion of over 0.16 um2 that the metals up to the
# layer in question join counts as protection. The router and sign-off's antenna check credit the driver on every layer, and
# leave out the metal that an SRAM's LEF gives inside the macro. Run S15's partition had two such
# nets, both into SRAM address pins, at 275 and 264, and run S16's top one reset pin at 201.
set ::clock_tree_built 1
set stage_input $::env(ANTENNA_INPUT)
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scripts/routing.tcl
source flow/scripts/extract.tcl
source flow/scripts/wire_hold.tcl
routing_layers

rename detailed_route detailed_route_full
proc detailed_route {args} {
  detailed_route_full {*}$args -droute_end_iter 8
}

set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    lappend rule_nets $net
  }
}
set rule_before [geometry $rule_nets]
set before_insts {}
foreach inst [$block getInsts] {
  lappend before_insts $inst
}

global_route -start_incremental

# One diode a pin: a macro's outside its keep-out on the pin's edge, a cell's beside the cell.
# The names are split on white space alone, since instance names hold backslashes.
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set count 0
foreach name [regexp -all -inline {\S+} $::env(ANTENNA_PINS)] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna pin $name is not a connected pin of the database"
  }
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set owner [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set y [$owner yMin]
  } elseif {[$pin yMin] - [$owner yMin] < [$owner yMax] - [$pin yMax]} {
    set y [expr {[$owner yMin] - $halo - [$diode getHeight]}]
  } else {
    set y [expr {[$owner yMax] + $halo}]
  }
  set cell [odb::dbInst_create $block $diode antenna_diode_$count]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  odb::dbWire_destroy [$net getWire]
  puts "antenna: [$cell getName] on [$net getName] at $name"
  incr count
}
global_connect

# only the diodes move in legalization
foreach inst $before_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/antenna_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl

set held_nets {}
foreach net $rule_nets {
  if {![llength [$net getBTerms]]} {
    lappend held_nets $net
  }
}
set held [protect $held_nets]
puts "antenna: [llength $held_nets] nets with a non-default rule held as special wiring in detailed routing"
detail_route antenna
release $held

set changed {}
dict for {name shapes} [geometry $rule_nets] {
  if {$shapes ne [dict get $rule_before $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the wires of [llength $changed] nets with a non-default rule differ after the antenna diodes: [lrange $changed 0 4]"
}
puts "antenna: $count diodes, [dict size $rule_before] nets with a non-default rule as they were"
write_db $::env(BUILD_DIR)/antenna.odb

extract_corner_spefs $::env(BUILD_DIR)/antenna
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/antenna_$corner.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
