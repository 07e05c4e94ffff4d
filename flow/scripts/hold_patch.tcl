# A delay cell ahead of each register input that flow/LEVEL/patch.mk lists, on the routed
# database. Round 3 of the top's ECO (shift) left three ingress sample registers at 0.00 to 0.03 ns
# of shift-mode hold on the flow's own estimate, where sign-off measured -0.062 ns at the slow
# corner on the same layout, and repair_timing had not buffered them.
set ::clock_tree_built 1
set stage_input $::env(PATCH_INPUT)
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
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
set before_insts [$block getInsts]

global_route -start_incremental

# the names hold backslashes and brackets, so they are split on white space and looked up in
# the database
set touched {}
set count 0
foreach name [regexp -all -inline {\S+} $::env(PATCH_HOLD_PINS)] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch pin $name is not a connected pin of the database"
  }
  set net [$iterm getNet]
  set pin [sta::find_pin $name]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(PATCH_HOLD_CELL) -net [$net getName] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_patch_$count -net_name hold_patch_net_$count
  # insert_buffer may append a number to the names that it is given, so the new net is taken
  # from the pin
  dict set touched [$net getName] $net
  set new [$iterm getNet]
  dict set touched [$new getName] $new
  puts "patch: $::env(PATCH_HOLD_CELL) on [$new getName] ahead of $name"
  incr count
}
global_connect

# only the new cells move in legalization
set locked {}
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

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/patch_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl

set held_nets {}
foreach net $rule_nets {
  if {![llength [$net getBTerms]]} {
    lappend held_nets $net
  }
}
set held [protect $held_nets]
detail_route patch
release $held

set changed {}
dict for {name shapes} [geometry $rule_nets] {
  if {$shapes ne [dict get $rule_before $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the wires of [llength $changed] nets with a non-default rule differ after the patch: [lrange $changed 0 4]"
}
puts "patch: $count delay cells, [dict size $rule_before] nets with a non-default rule as they were"
write_db $::env(BUILD_DIR)/patch.odb
