# Delay cells go below the ungated tap and below the dispatch gate, never ahead of a gate, whose
# own arrival is held to 2.2 ns.
proc leaf_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend names {*}[leaf_names [$output getNet]]
        }
      }
    } else {
      lappend names [string map {\\ {}} [$inst getName]]
    }
  }
  return $names
}

proc mean_leaf_latency {net} {
  set wanted {}
  foreach name [leaf_names $net] {
    dict set wanted $name 1
  }
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $wanted [string map {\\ {}} [sta::get_full_name [$pin instance]]]] && [dict exists $corners slow]} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "no leaves found below [$net getName]"
  }
  return [expr {$total / $count * 1e9}]
}

proc delay_below {driver target label} {
  set block [ord::get_db_block]
  set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  set subtree [$output getNet]
  set step 0
  while {1} {
    estimate_parasitics -placement
    set mean [mean_leaf_latency [$output getNet]]
    set short [expr {$target - $mean}]
    puts [format "%s: leaf mean %.3f ns, target %.3f ns, %.3f ns short" $label $mean $target $short]
    if {$short < 0.06 || $step >= 16} {
      break
    }
    set master [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : ($short > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${label}_delay_$step]
    set net [odb::dbNet_create $block ${label}_delay_$step]
    $net setSigType CLOCK
    set previous [$output getNet]
    $output disconnect
    $output connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $previous
    set output [$cell findITerm X]
    $cell setLocation {*}[$driver getLocation]
    $cell setPlacementStatus PLACED
    incr step
  }
}

proc balance_taps {} {
  set block [ord::get_db_block]
  set latency [open $::env(FINAL_VIEWS)/clock_latency_slow.txt]
  set inside [string trim [read $latency]]
  close $latency
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach index {0 1 2 3} {
    set pin [lindex [get_pins clk_core_partition_$index/X] 0]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [expr {[dict get $arrival clk_core slow] * 1e9}]
  }
  set target [expr {([tcl::mathop::+ {*}$arrivals] / 4.0) + $inside}]
  puts [format "partition clock pins at %s ns, partition leaves %.3f ns inside, target %.3f ns" \
    [lmap value $arrivals {format %.3f $value}] $inside $target]
  delay_below [$block findInst clk_core_tap_ungated] $target ungated
  delay_below [$block findInst u_clock_reset.u_gate_dispatch.u_cell] $target dispatch
}
