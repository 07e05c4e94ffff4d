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
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# setup slack per clock at the slow corner
puts $report "\nclock      wns (ns)   tns (ns)  failing endpoints"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns 0.0
  set failing [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-10s %8.3f %10.3f %8d" $name $wns $tns [llength $failing]]
}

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
