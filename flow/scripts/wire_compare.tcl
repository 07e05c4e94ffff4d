read_db $::env(COMPARE_ODB)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/corner_rc.tcl
source flow/scripts/clock_delay.tcl
set report [open $::env(COMPARE_OUT) w]
set endpoint_count 20

proc constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} {
    error "no setup path ends at $name"
  }
  return [get_property $path slack]
}

# mean, least and greatest arrival of clk_core at the ungated leaves, and at each partition clock pin
proc latency_lines {label} {
  set wanted {}
  set block [ord::get_db_block]
  set tap [$block findInst clk_core_tap_ungated]
  foreach name [leaf_names [[$tap findITerm X] getNet]] {
    dict set wanted $name 1
  }
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    if {[dict exists $wanted [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
      lappend arrivals [expr {[dict get $corners slow] * 1e9}]
    }
  }
  if {![llength $arrivals]} {
    error "no ungated leaf has a clk_core arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lines [list [format "latency %s ungated leaves %d mean %.3f min %.3f max %.3f" $label [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]]
  foreach index {0 1 2 3} {
    set vertex [lindex [[get_pins u_channel$index/clk_core] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
    lappend lines [format "latency %s u_channel%d/clk_core %.3f" $label $index [expr {$arrival * 1e9}]]
  }
  return $lines
}

proc summary_lines {label endpoints} {
  set lines [list [format "worst %s %.3f" $label [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    [format "tns %s %.3f" $label [expr {[sta::total_negative_slack_cmd max] * 1e9}]]]
  foreach name $endpoints {
    lappend lines [format "slack %s %s %.3f" $label $name [endpoint_slack $name]]
  }
  return $lines
}

# extracted wires and the endpoints that the estimates are compared at, or the estimates
if {[info exists ::env(COMPARE_SPEF)] && $::env(COMPARE_SPEF) ne ""} {
  read_spef $::env(COMPARE_SPEF)
  constraints
  report_parasitic_annotation
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {$name ni $endpoints} {
      lappend endpoints $name
    }
    if {[llength $endpoints] == $endpoint_count} {
      break
    }
  }
  foreach line [concat [summary_lines extracted $endpoints] [latency_lines extracted]] {
    puts $line
    puts $report $line
  }
} else {
  if {![dict exists $::fitted_rc $::env(DESIGN_NAME)]} {
    error "corner_rc.tcl has no fitted values for $::env(DESIGN_NAME)"
  }
  source flow/scripts/routing.tcl
  routing_layers
  global_route -allow_congestion

  set endpoints [split [string trim [read [set listing [open $::env(COMPARE_ENDPOINTS)]]]] \n]
  close $listing
  set constrained 0
  foreach values {platform fitted} {
    corner_rc $values
    estimate_parasitics -global_routing

    # The port budgets choose their reference pin from the clock arrivals when the SDC is read, so
    # it is read once wires are estimated, as sign-off reads it after extraction.
    if {!$constrained} {
      constraints
      set constrained 1
    }
    set lines [concat [summary_lines ${values}_global_route $endpoints] [latency_lines ${values}_global_route]]
    estimate_parasitics -placement
    set lines [concat $lines [summary_lines ${values}_placement $endpoints] [latency_lines ${values}_placement]]
    foreach line $lines {
      puts $line
      puts $report $line
    }
  }
}
close $report
