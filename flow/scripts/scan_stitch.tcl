# Chains are stitched by location, each within one clock domain. None may end on the first stage
# of a synchronizer, whose output must reach only the second stage while scan_en is low.
set scan_enable [[$block findBTerm scan_en] getNet]
set band [expr {60.0 * $dbu}]
set stitched 0
set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]

proc scan_twin {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

dict for {clock chains} $::env(SCAN_DOMAINS) {
  # serpentine order through horizontal bands
  set keyed {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![scan_twin $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set per_chain [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]

  set start 0
  foreach index $chains {
    set flops [lrange $ordered $start [expr {$start + $per_chain - 1}]]
    set start [expr {$start + $per_chain}]

    # keep a synchronizer's first stage away from the chain end
    set last [expr {[llength $flops] - 1}]
    if {[string match *stage1* [[lindex $flops $last] getName]]} {
      for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
        if {![string match *stage1* [[lindex $flops $swap] getName]]} {
          break
        }
      }
      set end_flop [lindex $flops $last]
      lset flops $last [lindex $flops $swap]
      lset flops $swap $end_flop
    }

    # scan input, shift path and enable
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [q_net $inst]
      puts $chain_file "$index $clock [$inst getName]"
    }

    # the RTL ties each scan output low, and the port moves from the tie net to the last Q
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
    }
    $scan_out connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }

    puts "chain $index on $clock: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr stitched [llength $flops]
  }
}
close $chain_file

# every scan flop sits on exactly one chain
set twins 0
foreach inst [$block getInsts] {
  if {[scan_twin $inst]} {
    incr twins
  }
}
if {$twins != $stitched} {
  error "stitched $stitched of $twins scan flops; the rest have no clock of the listed domains"
}
