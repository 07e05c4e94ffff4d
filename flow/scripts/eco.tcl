# ECO on the routed database. The flow's repair works on estimated wires, and on the top's first
# routed database (run S7) sign-off's extracted wires left 91 setup endpoints in the output merge
# (-1.664 ns: weak drivers on wires of 300 to 700 um between the four partitions' outputs), 49 pins
# over their slew limit and 24 over capacitance, where the flow's own estimate had shown none. Here
# the routed wires are extracted as sign-off extracts them, repair runs on those parasitics, and
# only the nets that the repair touched are routed again.
set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/routing.tcl
source flow/scripts/extract.tcl
routing_layers

proc read_corner_spefs {base} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_$corner.spef
  }
}
proc report_state {label} {
  puts "== $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# extracted by eco_extract.tcl in a session of its own
read_corner_spefs $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)
report_state "before ECO round $::env(ECO_ROUND), on extracted wires"

# what each instance is and where it stands, and the pins on each net, before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5

# Only new and resized cells move in legalization; the others are locked for it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of every new, resized or moved instance, and every net whose pins changed, lose their
# wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] &&
      [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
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
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, $rerouted of them had wires, which go"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl
# Read back from a routed database, nets with a non-default rule lost their input pins' access in
# detailed routing (the clock trunk's six nets were left open at their buffers' A pins in run S9),
# so the rule is taken off for detailed routing here and given back before the database is written.
# A round that touched nothing leaves the routing as it is.
if {[dict size $touched]} {
  set rule_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rule_nets $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO: [expr {[llength $rule_nets] / 2}] nets routed without their non-default rule"
  detail_route eco_$::env(ECO_ROUND)
  foreach {net rule} $rule_nets {
    $net setNonDefaultRule $rule
  }
}
write_db $::env(BUILD_DIR)/eco_$::env(ECO_ROUND).odb

# the result on extracted wires, once the database is written
extract_corner_spefs $::env(BUILD_DIR)/eco_after_$::env(ECO_ROUND)
read_corner_spefs $::env(BUILD_DIR)/eco_after_$::env(ECO_ROUND)
report_state "after ECO round $::env(ECO_ROUND), on extracted wires"
