# Repair of the channel-mask ECO on the extracted wires of its routed database: setup repair by
# buffers only, start cells given back any size that it changed, and only new cells moved in
# legalization. The nets that the edit stage left in routing violations are routed again.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/eco_input_$::env(ECO_ROUND).odb
set ::other_mode func
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/route_edit.tcl
edit_setup

proc report_state {label} {
  puts "== $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_timing $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND) func
report_state "before the mask repair, on extracted wires"

# the start database's cells
set start_cells {}
set source [open $::env(BUILD_DIR)/start_cells.txt]
foreach name [split [string trim [read $source]] \n] {
  dict set start_cells $name 1
}
close $source
set before_insts {}
set before_nets {}
set untouched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before_insts $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $start_cells $name]} {
    incr untouched
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}
puts "mask repair: [expr {[llength [$block getInsts]] - $untouched}] new cells"

set rule_nets [rule_nets]
set rule_before [geometry $rule_nets]

global_route -start_incremental
# No repair_design: the ECO script buffers its long nets and its fanout itself. Here repair_design
# judges on wire-load models (EST-0027) and counts the router's antenna diodes as fanout, and in
# run M5 it answered a load-enable net of four multiplexers and six diodes with a buf_1 that then
# drove the whole net at 3.04 ns of slew and 0.48 pF (limits 2.51 ns and 0.30 pF).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence buffer

# A start cell that the repair resized goes back to its own size: the plan allows a larger size
# only where it fits in place, and the buffers above are the repair's other way.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict exists $before_insts $name] &&
      [[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 0]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before_insts $name] 0]]
    incr restored
  }
}
puts "mask repair: $restored start cells resized by the repair and given their own size back"

set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend kept $inst
  }
}
legalize_new $kept

# a start cell that changed would fail the frozen check, so the stage stops on it
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    error "start cell $name was resized or moved by the repair"
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $name $net
  }
}
# Nets that the edit stage's routing left in violation are routed again too. A net with a
# non-default rule is held and keeps its wires, so only the other net of such a pair goes.
set source [open $::env(BUILD_DIR)/mask_drc.rpt]
set left 0
foreach {all name} [regexp -all -inline {net:(\S+)} [read $source]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL" && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr left
  }
}
close $source
puts "mask repair: $left nets in the edit stage's routing violations routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "mask repair: $added cells new or changed, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/mask_repair_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl
if {[dict size $touched]} {
  set changed [route_held mask_repair $rule_nets $rule_before [dict keys $touched]]
  if {[llength $changed]} {
    error "the wires of [llength $changed] untouched nets with a non-default rule differ after the repair: [lrange $changed 0 4]"
  }
}
write_db $::env(BUILD_DIR)/mask.odb

extract_corner_spefs $::env(BUILD_DIR)/mask_after
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/mask_after_$corner.spef
}
report_state "after the mask repair, on extracted wires"
