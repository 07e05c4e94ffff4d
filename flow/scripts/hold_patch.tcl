# A delay cell ahead of each register input whose hold slack, in the mode that a level names, is
# below the margin on the extracted wires of the antenna stage's database. Up to run S20 the ECO
# read its constraints ahead of the parasitics, and three ingress sample registers that it left at
# -0.01 to +0.03 ns of shift-mode hold missed by up to 0.062 ns at sign-off.
set ::clock_tree_built 1
set stage_input $::env(PATCH_INPUT)
set ::other_mode $::env(PATCH_HOLD_MODE)
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scripts/route_edit.tcl
edit_setup

read_timing [file rootname $stage_input] $::env(PATCH_HOLD_MODE)
report_worst_slack -min

# endpoints below the margin at either corner, worst first
set pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(PATCH_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [[$path_end vertex] pin]
  set name [get_full_name $pin]
  if {[dict exists $pins $name]} {
    continue
  }
  dict set pins $name [$path_end slack]
  puts [format "patch: %s hold slack %.3f ns" $name [sta::time_sta_ui [$path_end slack]]]
}
if {[dict size $pins] > $::env(PATCH_HOLD_LIMIT)} {
  error "[dict size $pins] endpoints below the hold margin, more than the $::env(PATCH_HOLD_LIMIT) that a patch may take"
}

set rule_nets [rule_nets]
set rule_before [geometry $rule_nets]
set before_insts [$block getInsts]

global_route -start_incremental

set touched {}
set count 0
dict for {name slack} $pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "hold endpoint $name is not a connected pin of the database"
  }
  set net [$iterm getNet]
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
    error "hold endpoint $name is on a clock net"
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::env(PATCH_HOLD_CELL) -net [$net getName] -load_pins [sta::find_pin $name] \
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
legalize_new $before_insts

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/patch_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl

if {$count} {
  set changed [route_held patch $rule_nets $rule_before]
  if {[llength $changed]} {
    error "the wires of [llength $changed] nets with a non-default rule differ after the patch: [lrange $changed 0 4]"
  }
}
puts "patch: $count delay cells, [dict size $rule_before] nets with a non-default rule as they were"
write_db $::env(BUILD_DIR)/patch.odb
