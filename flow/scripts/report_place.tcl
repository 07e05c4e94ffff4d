set report [open $::env(BUILD_DIR)/place_timing.rpt w]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "instances %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" \
  [llength [$block getInsts]] $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%% (cells and macros over the core), %.1f%% (cells over the core less macros)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# setup slack per clock at the slow corner, then the groups of crossings, recovery and gating checks
puts $report "\npath group   wns (ns)   tns (ns)  failing endpoints"
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups {path delay} asynchronous {gated clock}
foreach group $groups {
  set worst [find_timing_paths -path_group [list $group] -group_path_count 1]
  if {![llength $worst]} {
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing [find_timing_paths -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-12s %8.3f %10.3f %8d" $group $wns $tns [llength $failing]]
}

# electrical limits
puts $report [format "\nslew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# worst paths, for the RTL
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "\nworst endpoints of $name: slack, start, end, cells on the path"
  foreach path [find_timing_paths -path_group $name -group_path_count 20 -endpoint_path_count 1] {
    set cells 0
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr cells
      }
    }
    puts $report [format "%8.3f  %s  %s  %d" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]
  }
}
close $report

report_checks -group_path_count 5 -path_delay max -fields {fanout cap slew} -digits 3 > $::env(BUILD_DIR)/place_paths.rpt
report_design_area
puts [exec cat $::env(BUILD_DIR)/place_timing.rpt]
