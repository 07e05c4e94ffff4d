# Antenna diodes on the routed database that the ECO left, at the pins whose ratio by the kit's
# rule may exceed its limit. The router's check passed three nets that the kit's deck, made strict
# to its rule, failed at 275.3, 264.0 and 201 (runs S15 and S16): it read them at 192.5, 181.3 and
# 197.5 against 200, since it leaves out the metal inside an SRAM (ANTENNAMAXAREACAR of 82.4 on
# each of the two address pins) and credits the driver's diffusion on every layer. Its own repair
# runs only on a failed check, and with a ratio margin of up to 95 percent it found nothing on the
# partition's routed database, so its margin does not reach the kit's cumulative rule. Here the
# router's ratio at every pin, plus the macro's own, is held to the limit less a margin.
set ::clock_tree_built 1
set stage_input $::env(ANTENNA_INPUT)
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/scripts/route_edit.tcl
edit_setup

set rule_nets [rule_nets]
set rule_before [geometry $rule_nets]
set before_insts [$block getInsts]

check_antennas -verbose -report_file $::env(BUILD_DIR)/antenna_ratios.rpt
exec openroad -no_init -no_splash -exit -python flow/scripts/antenna_query.py --db $stage_input \
  --report $::env(BUILD_DIR)/antenna_ratios.rpt --margin $::env(ANTENNA_MARGIN) \
  --out $::env(BUILD_DIR)/antenna_pins.txt >@ stdout 2>@ stderr
file delete $::env(BUILD_DIR)/antenna_ratios.rpt
set source [open $::env(BUILD_DIR)/antenna_pins.txt]
set pins [split [string trim [read $source]] \n]
close $source

global_route -start_incremental

# one diode a pin: a macro's outside its keep-out on the pin's edge, a cell's beside the cell
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set touched {}
set count 0
set added 0
foreach name $pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna pin $name is not a connected pin of the database"
  }
  set net [$iterm getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "antenna pin $name is on [$net getName], a net with a non-default rule"
  }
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
  # a database that an earlier antenna stage has passed holds its diodes: their names are skipped
  while {[$block findInst antenna_diode_$count] ne "NULL"} {
    incr count
  }
  set cell [odb::dbInst_create $block $diode antenna_diode_$count]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  dict set touched [$net getName] $net
  puts "antenna: [$cell getName] on [$net getName] at $name"
  incr count
  incr added
}
global_connect
legalize_new $before_insts

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/antenna_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl

set changed [route_held antenna $rule_nets $rule_before]
if {[llength $changed]} {
  error "the wires of [llength $changed] nets with a non-default rule differ after the antenna diodes: [lrange $changed 0 4]"
}
puts "antenna: $added diodes at a margin of $::env(ANTENNA_MARGIN) percent, [dict size $rule_before] nets with a non-default rule as they were"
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
