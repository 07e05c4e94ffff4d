# Clock trim on the routed database's extracted wires. The tree's delay cells are sized at the
# tree stage on estimated wires, and routed they missed in both modes (run S10): the partitions
# east of the die's middle reached their leaves about 0.11 ns after the western pair, the top's
# ungated leaves started 0.27 ns ahead of the partitions' leaves, and in shift mode clk_chn's
# leaves came 0.8 ns after the clk_core leaves.
source flow/scripts/clock_delay.tcl
set ::clock_delay_estimate 0

proc inside_latency {} {
  set source [open $::env(FINAL_VIEWS)/clock_latency_slow.txt]
  set inside [string trim [read $source]]
  close $source
  return $inside
}

# arrival at the slow corner, midway between early and late
proc pin_latency {clock name} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name] 0]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival $clock slow] * 1e9}]
}

proc partition_latency {clock index net} {
  return [expr {[pin_latency $clock u_channel$index/clk_core] + [inside_latency]}]
}

# every clk_core region to the latest partition's mean leaf latency
proc trim_core_regions {clock} {
  set block [ord::get_db_block]
  set means {}
  foreach index {0 1 2 3} {
    lappend means [partition_latency $clock $index {}]
  }
  set target [tcl::mathfunc::max {*}$means]
  puts [format "clock trim %s: partitions' leaves at %s ns, target %.3f ns" $clock [lmap mean $means {format %.3f $mean}] $target]
  # ahead of the buffer that drives the partition's pin, where a delay cell sees a light load (one
  # behind it, on the pin itself, added 0.28 ns for 0.06 in run E2)
  foreach index {0 1 2 3} {
    set port_buffer [$block findInst clk_core_partition_$index]
    delay_ahead [$port_buffer findITerm A] partition${index}_trim [list partition_latency $clock $index {}] $target
  }
  delay_below [$block findInst clk_core_tap_ungated] $target ungated_trim
  delay_below [$block findInst u_clock_reset.u_gate_dispatch.u_cell] $target dispatch_trim
  return $target
}

# In shift mode a domain's leaves go to the target from its mux's scan_clk input chain: a late
# domain's delay cells are shortened one at a time, an early domain gets more, until its leaves'
# mean is within 0.1 ns.
set ::shorter_cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc trim_shift_chain {mux_name target} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set label [lindex [split $mux_name .] end-1]
  set tree [[$mux findITerm X] getNet]
  while {1} {
    set mean [mean_leaf_latency $tree]
    puts [format "clock trim shift %s: leaf mean %.3f ns, target %.3f ns" $label $mean $target]
    if {$mean - $target < 0.1} {
      break
    }
    set cell NULL
    foreach inst [$block getInsts] {
      if {[string match ${label}_shift_delay_* [$inst getName]] &&
          [dict exists $::shorter_cell [[$inst getMaster] getName]]} {
        set cell $inst
        break
      }
    }
    if {$cell eq "NULL"} {
      puts "clock trim shift $label: no delay cell left to shorten"
      return
    }
    set master [dict get $::shorter_cell [[$cell getMaster] getName]]
    puts "clock trim shift $label: [$cell getName] from [[$cell getMaster] getName] to $master"
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  delay_ahead [$mux findITerm A1] ${label}_shift_trim [list mean_leaf_latency $tree] [expr {$target - 0.04}]
}

# the partitions' leaves in shift, where the clk_core regions were already trimmed in func
proc shift_target {} {
  set means {}
  foreach index {0 1 2 3} {
    lappend means [partition_latency scan_clk $index {}]
  }
  return [tcl::mathfunc::max {*}$means]
}

proc trim_clocks {mode} {
  if {$mode eq "func"} {
    trim_core_regions clk_core
  } else {
    set target [shift_target]
    foreach name $::env(SHIFT_BALANCE) {
      trim_shift_chain $name $target
    }
  }
}
