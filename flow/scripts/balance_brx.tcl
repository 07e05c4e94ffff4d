# Delay cells go below the ungated tap and below the dispatch gate, never ahead of a gate, whose
# own arrival is held to 2.2 ns.
source flow/scripts/clock_delay.tcl

# The partitions' leaves, for a clock: the mean arrival at the four partition clock pins and the
# partitions' own mean latency from their final views.
proc partition_target {clock} {
  set latency [open $::env(FINAL_VIEWS)/clock_latency_slow.txt]
  set inside [string trim [read $latency]]
  close $latency
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach index {0 1 2 3} {
    set pin [lindex [get_pins clk_core_partition_$index/X] 0]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [expr {[dict get $arrival $clock slow] * 1e9}]
  }
  set target [expr {([tcl::mathop::+ {*}$arrivals] / 4.0) + $inside}]
  puts [format "%s: partition clock pins at %s ns, partition leaves %.3f ns inside, target %.3f ns" \
    $clock [lmap value $arrivals {format %.3f $value}] $inside $target]
  return $target
}

proc balance_taps {} {
  set block [ord::get_db_block]
  set target [partition_target clk_core]
  delay_below [$block findInst clk_core_tap_ungated] $target ungated
  delay_below [$block findInst u_clock_reset.u_gate_dispatch.u_cell] $target dispatch
  balance_register_subtree u_clock_reset.u_mux_chn.u_cell chn
}

# The builder gives a clock's registers a subtree of their own (its root named clkbuf_regs_*)
# beside the subtree that feeds the clock gates. Below clk_chn's mux the sixteen word gates' leaves
# came about 0.45 ns after the other registers (run S3: clk_chn skew 0.530 ns for 0.5), so the
# register subtree is delayed to the mean of the other branch's leaves.
proc balance_register_subtree {mux_name label} {
  set block [ord::get_db_block]
  set net [[[$block findInst $mux_name] findITerm X] getNet]
  set roots {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_regs_* [$inst getName]]} {
      lappend roots $inst
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend others $inst
    } else {
      puts "$label: not balanced, [$inst getName] hangs on the mux output beside the tree's roots"
      return
    }
  }
  if {[llength $roots] != 1 || [llength $others] != 1} {
    puts "$label: not balanced, one register subtree and one other branch expected below $mux_name, found [llength $roots] and [llength $others]"
    return
  }
  estimate_parasitics -placement
  set target [mean_leaf_latency [[[lindex $others 0] findITerm X] getNet]]
  puts [format "%s: the gated branch's leaves at %.3f ns on average" $label $target]
  delay_below [lindex $roots 0] $target ${label}_regs
}
