# ECO on the routed database. The flow's repair works on estimated wires, and on the top's first
# routed database (run S7) sign-off's extracted wires left 91 setup endpoints in the output merge
# (-1.664 ns: weak drivers on wires of 300 to 700 um between the four partitions' outputs), 49 pins
# over their slew limit and 24 over capacitance, where the flow's own estimate had shown none. Here
# the routed wires are extracted as sign-off extracts them, repair runs on those parasitics, and
# only the nets that the repair touched are routed again.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/eco_input_$::env(ECO_ROUND).odb
set mode $::env(ECO_MODE)
set ::other_mode $mode
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/route_edit.tcl
edit_setup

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

# Extracted by eco_extract.tcl in a session of its own. Up to run S20 the constraints were read
# ahead of the parasitics, on unannotated wires, and the shift round read three ingress inputs'
# hold 0.05 ns above sign-off's figures.
read_timing $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND) $mode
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

# Nets with a non-default rule (the clock trunk and the tree's upper nets) are routed once, in the
# routing stage. Read back from a routed database, the detailed router rewired them: the trunk's six
# nets were left open at their buffers' inputs in run S9, and one of them still, routed without
# its rule, in run S10. Here they are held by route_held.
# Drivers over their slew or capacitance limit on the extracted wires, with a tenth more
# capacitance at the slow corner, go up a size at a time, and one size more for what their new
# routing adds. repair_design alone leaves them: it judges its
# own repairs on wire-load models here (EST-0027), so that in run E1 it counted 24 such nets as
# mended in the shift round and changed none.
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return NULL
  }
  set best NULL
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$other getName] -> other_size] && $other_size > $size &&
          [$other getName] ni $::env(DONT_USE_CELLS) && ($best eq "NULL" || $other_size < $best_size)} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

proc driver_of_pin {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc upsize_overloaded {} {
  set sized {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach pin [limit_violators] {
      set inst [driver_of_pin $pin]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {name inst} $drivers {
      set master [larger_master [$inst getMaster]]
      if {$master eq "NULL"} {
        puts "ECO: $name ([[$inst getMaster] getName]) is over a limit and has no larger size"
        continue
      }
      puts "ECO: $name from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      dict set sized $name $inst
    }
  }
  dict for {name inst} $sized {
    set master [larger_master [$inst getMaster]]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
  puts "ECO: [dict size $sized] drivers sized up on extracted wires"
}

set rule_nets [rule_nets]
set rule_before [geometry $rule_nets]

global_route -start_incremental

# sizing first, while every net is still the one that was extracted
read_spef -corner slow $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)_margin.spef
upsize_overloaded
read_spef -corner slow $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)_slow.spef
if {$::env(ECO_ROUND) in $::env(ECO_TRIM_ROUNDS)} {
  source flow/scripts/eco_clock.tcl
  trim_clocks $mode
}
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
}
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5

# only new and resized cells move in legalization
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    lappend kept $inst
  }
}
legalize_new $kept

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

set changed {}
if {[dict size $touched]} {
  set changed [route_held eco_$::env(ECO_ROUND) $rule_nets $rule_before [dict keys $touched]]
}

# the trunk and the tree's upper nets that the ECO did not touch must come out as they went in
set rule_after [geometry $rule_nets]
set record [open $::env(BUILD_DIR)/eco_$::env(ECO_ROUND)_rule_nets.txt w]
dict for {name shapes} $rule_before {
  set state [expr {[dict exists $touched $name] ? "rerouted" : "kept"}]
  puts $record "$name $state [llength $shapes] shapes before, [llength [dict get $rule_after $name]] after"
}
close $record
if {[llength $changed]} {
  error "the wires of [llength $changed] untouched nets with a non-default rule differ after ECO round $::env(ECO_ROUND): [lrange $changed 0 4]"
}
puts "ECO: [dict size $rule_before] nets with a non-default rule, their wires as they were but for the touched ones"
write_db $::env(BUILD_DIR)/eco_$::env(ECO_ROUND).odb

# the result on extracted wires, once the database is written
extract_corner_spefs $::env(BUILD_DIR)/eco_after_$::env(ECO_ROUND)
read_corner_spefs $::env(BUILD_DIR)/eco_after_$::env(ECO_ROUND)
report_state "after ECO round $::env(ECO_ROUND), on extracted wires"
