# The pin channel between the two burst buffers is closed on three sides by SRAMs. The tree
# builder places its upper levels as if the SRAMs were not there, so the nets that enter the
# channel run round the SRAMs: in run S6 one seventh-level net of 0.47 pF fed eight leaf buffers in
# the channel from 400 um below it, with 0.58 ns of slew at their inputs, and the channel's 114
# registers were clocked 0.35 to 0.45 ns after the bulk. Here the tree's buffers in the channel
# are fed from the channel's open end instead: one buffer at the mouth, fed from an upper net of the
# tree, drives a buffer for each group of up to seven of them along the channel, and delay cells
# bring the channel's registers to the other registers' mean latency.
source flow/scripts/clock_delay.tcl

# the channel: the gap of 50 to 200 um between two SRAMs that face each other over the same columns
proc pin_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach low $macros {
    foreach high $macros {
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {$gap >= 50 * $dbu && $gap <= 200 * $dbu && [$low xMin] == [$high xMin] && [$low xMax] == [$high xMax]} {
        return [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
      }
    }
  }
  error "no pin channel between two SRAMs"
}

proc inside {inst box} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the nets above a buffer, up through buffers and delay cells, nearest first
proc nets_above {inst} {
  set nets {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $nets
    }
  }
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a tree buffer left with no load goes, and so on upwards
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [input_count $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    puts "channel: [$driver getName] has no load left and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc latency_of {names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set inside 0.0
  set inside_count 0
  set outside 0.0
  set outside_count 0
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk_core"} {
      continue
    }
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set latency [dict get $corners slow]
      if {[dict exists $wanted [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
        set inside [expr {$inside + $latency}]
        incr inside_count
      } else {
        set outside [expr {$outside + $latency}]
        incr outside_count
      }
    }
  }
  if {!$inside_count || !$outside_count} {
    error "channel: no registers found inside or outside the channel"
  }
  return [list [expr {$inside / $inside_count * 1e9}] [expr {$outside / $outside_count * 1e9}]]
}

proc balance_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [pin_channel]
  lassign $box x0 y0 x1 y1
  set core [$block getCoreArea]
  set middle [expr {($y0 + $y1) / 2}]

  # the tree's buffers in the channel whose driver stands outside it
  set entries {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk(buf|mem|reg)_} [$inst getName]] || ![inside $inst $box]} {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && ![inside $driver $box]} {
      lappend entries $inst
    }
  }
  if {![llength $entries]} {
    puts "channel: no tree buffer in the channel is fed from outside it"
    return
  }
  set master [[lindex $entries 0] getMaster]
  set channel_leaves {}
  foreach inst $entries {
    lappend channel_leaves {*}[leaf_names [[$inst findITerm X] getNet]]
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [latency_of $channel_leaves] late bulk
  puts [format "channel: %d tree buffers fed from outside, %d registers at %.3f ns against %.3f ns for the rest" \
    [llength $entries] [llength $channel_leaves] $late $bulk]

  # the source: the nearest upper net common to every entry, at least 0.5 ns ahead of the entries'
  # own inputs, which leaves room for the two new buffers and their wires
  set common {}
  foreach inst $entries {
    set above [nets_above $inst]
    if {![llength $common]} {
      set common $above
    } else {
      set common [lmap net $common {expr {$net in $above ? $net : [continue]}}]
    }
  }
  set entry_arrival 0.0
  foreach inst $entries {
    set pin [lindex [get_pins [string map {\\ {}} [$inst getName]]/A] 0]
    set entry_arrival [expr {$entry_arrival + [get_property $pin arrival_max_rise]}]
  }
  set entry_arrival [expr {$entry_arrival / [llength $entries] - ($late - $bulk)}]
  set source NULL
  foreach net $common {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [input_count $net] >= 8} {
      continue
    }
    set pin [lindex [get_pins [string map {\\ {}} [$driver getName]]/X] 0]
    if {[get_property $pin arrival_max_rise] <= $entry_arrival - 0.5} {
      set source $net
      break
    }
  }
  if {$source eq "NULL"} {
    error "channel: no common upper net with room and time to feed the channel from its mouth"
  }

  # the mouth: the channel's open end, the side with more room to the core's edge
  if {[$core xMax] - $x1 >= $x0 - [$core xMin]} {
    set mouth_x [expr {$x1 + 10 * $dbu}]
  } else {
    set mouth_x [expr {$x0 - 10 * $dbu - [$master getWidth]}]
  }
  lassign [clock_buffer clkchannel_mouth $master $mouth_x $middle] mouth mouth_net
  [$mouth findITerm A] connect $source
  puts "channel: fed from [$source getName] through clkchannel_mouth at [format "%.0f %.0f" [expr {double($mouth_x) / $dbu}] [expr {double($middle) / $dbu}]] um"

  # groups of up to seven entries along the channel, each behind a buffer at its centre
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $entries]
  set groups [expr {([llength $sorted] + 6) / 7}]
  if {$groups > 8} {
    error "channel: [llength $sorted] entries need more than eight group buffers"
  }
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set group_buffers {}
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {![llength $members]} {
      continue
    }
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lassign [clock_buffer clkchannel_group_$g $master [expr {$sum / [llength $members]}] $middle] group net
    [$group findITerm A] connect $mouth_net
    lappend group_buffers $group
    foreach inst $members {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_unloaded $old
    }
    puts "channel: clkchannel_group_$g feeds [join [lmap inst $members {$inst getName}] {, }]"
  }

  # Delay cells go ahead of the mouth until the latest group reaches the rest's mean, then ahead of
  # each earlier group. Ahead of a buffer, a delay cell drives one input and not the channel's wires.
  delay_ahead [$mouth findITerm A] channel [list latest_group $group_buffers] $bulk
  foreach group $group_buffers {
    delay_ahead [$group findITerm A] [$group getName] [list mean_leaf_latency [[$group findITerm X] getNet]] $bulk
  }
  estimate_parasitics -placement
  lassign [latency_of $channel_leaves] now bulk
  puts [format "channel: registers at %.3f ns, the rest at %.3f ns" $now $bulk]
}

proc latest_group {groups} {
  set latest 0.0
  foreach group $groups {
    set latest [expr {max($latest, [mean_leaf_latency [[$group findITerm X] getNet]])}]
  }
  return $latest
}
