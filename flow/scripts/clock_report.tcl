set problems {}
set start [clock seconds]

# inputs
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) \
  {*}$partition_spef {*}$top_spef]
set missing [lmap name $inputs { expr {[file readable $name] ? [continue] : $name} }]
if {[llength $missing]} {
  puts "FAIL cannot read [join $missing {, }]"
  exit 1
}

source flow/scripts/flat_load.tcl

# Walk a clock's network from its source and keep each pin's parent, depth, inversion and the
# clock gate that it sits below. Register clock pins, the SRAMs' included, are the leaves.
proc walk {name} {
  global parent children depth inverted region leaf_edge order region_gates
  set clock [sta::find_clock $name]
  set leaves {}
  set queue {}
  foreach source [$clock sources] {
    set parent($source) ""
    set depth($source) 0
    set inverted($source) 0
    set region($source) ""
    lappend queue $source
  }
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    lappend order($name) $pin
    set children($pin) {}
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          set leaf_edge($pin) [[lindex [$edge timing_arcs] 0] from_edge_name]
          continue
        }
        if {$role ni {wire combinational} || [$edge is_disabled_constant] || [$edge is_disabled_loop]
            || [$edge is_disabled_constraint]} {
          continue
        }
        set load [$edge to_pin]
        if {[info exists parent($load)] || $name ni [lmap carried [get_property $load clocks] { get_name $carried }]} {
          continue
        }
        set parent($load) $pin
        lappend children($pin) $load
        set depth($load) [expr {$depth($pin) + 1}]
        set inverted($load) [expr {$inverted($pin) ^ ([$edge sense] eq "negative_unate")}]
        set instance [get_full_name [$pin instance]]
        set region($load) [expr {$role eq "combinational" && [dict exists $region_gates $instance] ? $instance : $region($pin)}]
        lappend queue $load
      }
      $edges finish
    }
    if {[info exists leaf_edge($pin)]} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Early and late latency in ns of the source's rising edge at a tree pin, or at a leaf of the
# source edge that makes its active edge.
proc latency {name pin} {
  set edge [expr {[info exists ::leaf_edge($pin)] ? $::leaf_edge($pin) : "rise"}]
  set source_edge [expr {($edge eq "rise") == !$::inverted($pin) ? "rise" : "fall"}]
  set offset [sta::time_sta_ui [[sta::find_clock $name] time $source_edge]]
  return [list [expr {[get_property $pin arrival_min_$edge] - $offset}] [expr {[get_property $pin arrival_max_$edge] - $offset}]]
}

proc common_ancestor {pins} {
  set common [lindex $pins 0]
  foreach pin [lrange $pins 1 end] {
    while {$::depth($pin) > $::depth($common)} { set pin $::parent($pin) }
    while {$::depth($common) > $::depth($pin)} { set common $::parent($common) }
    while {$pin ne $common} {
      set pin $::parent($pin)
      set common $::parent($common)
    }
  }
  return $common
}

# Latest late less earliest early arrival, with the derate on the path that all pins share taken
# back, as the common path pessimism removal of a timer would.
proc spread {name pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lassign $::times($pin) pin_early pin_late
    lappend early $pin_early
    lappend late $pin_late
  }
  lassign [latency $name [common_ancestor $pins]] common_early common_late
  return [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] - ($common_late - $common_early)}]
}

# clock gates by name
set gate_names {}
foreach gate [get_cells -hierarchical -filter {ref_name =~ sg13g2_*lgcp*}] {
  dict set gate_names [get_full_name $gate] $gate
}
set regional {}
foreach label {channel0 channel1 channel2 channel3 dispatch} {
  set found [dict keys $gate_names *u_clock_reset*u_gate_$label*]
  if {[llength $found] != 1} {
    lappend problems "gates: [llength $found] cells match the regional gate u_gate_$label"
    continue
  }
  dict set regional $label [lindex $found 0]
}
set word_gates [lsort -dictionary [dict keys $gate_names *u_ingress*u_gate*]]
if {![llength $word_gates]} {
  lappend problems "gates: no ingress word gate found"
}
set region_gates [dict filter $gate_names script {instance gate} {
  expr {$instance in [dict values $regional] || $instance in $word_gates}
}]

proc gate_pin {instance pin_name} {
  foreach pin [get_pins -of_objects [dict get $::gate_names $instance]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return $pin
    }
  }
  error "$instance has no pin $pin_name"
}

# leaves, their latencies and the register count of each clock for comparison
set figures {}
set fanout_limit $::env(CLOCK_TREE_FANOUT)
foreach name {clk_core clk_chn clk_cfg} {
  if {![llength [sta::find_clock $name]]} {
    lappend problems "constraints: no clock $name"
    set leaves($name) {}
    continue
  }
  set leaves($name) [walk $name]
  foreach pin $order($name) {
    set times($pin) [latency $name $pin]
  }
  set memories [llength [lmap pin $leaves($name) { expr {[string match RM_* [get_property [$pin instance] ref_name]] ? $pin : [continue]} }]]
  puts "$name: [llength $order($name)] pins in the network, [llength $leaves($name)] leaves, $memories of them SRAM clock pins"
  if {![llength $leaves($name)]} {
    lappend problems "$name: no register clock pin found"
    continue
  }
  if {$name eq "clk_core" && !$memories} {
    lappend problems "$name: no SRAM clock pin found"
  }

  set registers [all_registers -clock_pins -clock $name]
  set unmatched [llength [lmap pin $registers {
    expr {[info exists leaf_edge($pin)] || [info exists children($pin)] ? [continue] : $pin}
  }]]
  if {$unmatched} {
    lappend problems "$name: $unmatched register clock pins of the clock are not reached by the walk"
  }

  # An unbuffered network has a driver with every register on it; a tree has none.
  set widest ""
  foreach pin $order($name) {
    if {[llength $children($pin)] > $fanout_limit && ($widest eq "" || [llength $children($pin)] > [llength $children($widest)])} {
      set widest $pin
    }
  }
  if {$widest ne ""} {
    lappend problems "$name: no clock tree, [get_full_name $widest] drives [llength $children($widest)] clock pins"
  }
}

# gates and their enables
foreach {label instance} $regional {
  set pin [gate_pin $instance CLK]
  if {![info exists times($pin)]} {
    lappend problems "gates: clk_core does not reach $instance"
    dict unset regional $label
    continue
  }
  set gate_clock($label) $pin
}
foreach instance $word_gates {
  set pin [gate_pin $instance CLK]
  if {![info exists times($pin)]} {
    lappend problems "gates: clk_chn does not reach $instance"
  }
}

set enable_slack {}
foreach instance [dict keys $gate_names] {
  set pin [gate_pin $instance GATE]
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends] || [[lindex $ends 0] check_role] ne "setup"} {
    lappend problems "gates: $instance has no setup check on its enable"
    continue
  }
  set end [lindex $ends 0]
  dict set enable_slack $instance [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end target_clk_delay]]]
}

# leaves below each gate, and the partitions' leaves below their own gates
set below {}
foreach pin $leaves(clk_core) {
  set full_name [get_full_name $pin]
  dict lappend below $region($pin) $pin
  set k ""
  set inside [regexp {^u_channel(\d+)/} $full_name -> k]
  set gate [expr {[dict exists $regional channel$k] ? [dict get $regional channel$k] : "none"}]
  if {$inside && $region($pin) ne $gate || !$inside && [string match *u_gate_channel* $region($pin)]} {
    lappend misplaced $full_name
  }
}
if {[info exists misplaced]} {
  lappend problems "clk_core: [llength $misplaced] leaves sit below another region's gate, such as [lindex $misplaced 0]"
}
foreach {label instance} $regional {
  if {![dict exists $below $instance]} {
    lappend problems "gates: no leaf below $instance"
  }
}

# figures against their limits, upper limits unless stated
proc figure {label value limit {bound max}} {
  lappend ::figures [list $label $value $limit $bound]
}

proc extreme {function pins index} {
  return [tcl::mathfunc::$function {*}[lmap pin $pins { lindex $::times($pin) $index }]]
}

if {[llength $leaves(clk_core)]} {
  figure "clk_core latency, late, every flop and SRAM" [extreme max $leaves(clk_core) 1] $::env(CLOCK_CORE_LATENCY)
  figure "clk_core skew, top and partitions" [spread clk_core $leaves(clk_core)] $::env(CLOCK_CORE_SKEW)
  # the same without the 5% derates, for reference: each arrival back to its nominal value
  figure "clk_core skew without the derates" \
    [expr {[extreme max $leaves(clk_core) 1] / 1.05 - [extreme min $leaves(clk_core) 0] / 0.95}] {} none
}
foreach {label instance} $regional {
  figure "gate arrival, late, u_gate_$label" [lindex $times($gate_clock($label)) 1] $::env(CLOCK_GATE_ARRIVAL)
}
set partition_gates [lmap k $partitions { expr {[info exists gate_clock(channel$k)] ? $gate_clock(channel$k) : [continue]} }]
if {[llength $partition_gates] == [llength $partitions]} {
  figure "gate spread, four partition gates" [spread clk_core $partition_gates] $::env(CLOCK_GATE_SPREAD)
}
set word_clocks [lmap instance $word_gates { expr {[info exists times([gate_pin $instance CLK])] ? [gate_pin $instance CLK] : [continue]} }]
if {[llength $word_clocks]} {
  figure "gate arrival, late, [llength $word_clocks] ingress word gates" [extreme max $word_clocks 1] $::env(CLOCK_GATE_ARRIVAL)
}
foreach name {clk_chn clk_cfg} {
  if {![llength $leaves($name)]} continue
  figure "$name latency, late" [extreme max $leaves($name) 1] $::env(CLOCK_SIDE_LATENCY)
  figure "$name skew" [spread $name $leaves($name)] $::env(CLOCK_SIDE_SKEW)
}

foreach {label instance} $regional {
  if {[dict exists $enable_slack $instance]} {
    figure "enable setup slack, u_gate_$label" [lindex [dict get $enable_slack $instance] 0] $::env(CLOCK_ENABLE_SLACK) min
  }
}
set word_slack [lmap instance $word_gates { expr {[dict exists $enable_slack $instance] ? [lindex [dict get $enable_slack $instance] 0] : [continue]} }]
if {[llength $word_slack]} {
  figure "enable setup slack, worst ingress word gate" [tcl::mathfunc::min {*}$word_slack] $::env(CLOCK_ENABLE_SLACK) min
}

# leaves below every pin of the trees: count, earliest early, earliest late and latest late
foreach name {clk_core clk_chn clk_cfg} {
  if {![info exists order($name)]} continue
  foreach pin [lreverse $order($name)] {
    if {[info exists leaf_edge($pin)]} {
      lassign $times($pin) early late
      set summary($pin) [list 1 $early $late $late]
    }
    if {![info exists summary($pin)] || $parent($pin) eq ""} continue
    set up $parent($pin)
    if {![info exists summary($up)]} {
      set summary($up) $summary($pin)
      continue
    }
    lassign $summary($up) count early low high
    lassign $summary($pin) pin_count pin_early pin_low pin_high
    set summary($up) [list [expr {$count + $pin_count}] [expr {min($early, $pin_early)}] [expr {min($low, $pin_low)}] [expr {max($high, $pin_high)}]]
  }
}

proc leaf_range {pins} {
  set pins [lmap pin $pins { expr {[info exists ::summary($pin)] ? $pin : [continue]} }]
  if {![llength $pins]} {
    return [format "%7d %8s %8s %8s" 0 - - -]
  }
  set count 0
  foreach pin $pins {
    lassign $::summary($pin) pin_count
    incr count $pin_count
  }
  return [format "%7d %8.3f %8.3f %8.3f" $count [extreme_summary min $pins 1] [extreme_summary min $pins 2] [extreme_summary max $pins 3]]
}

proc extreme_summary {function pins index} {
  return [tcl::mathfunc::$function {*}[lmap pin $pins { lindex $::summary($pin) $index }]]
}

# a row of the trunk, indented once for every split above it
proc plan_row {pin kind pins_below level} {
  lassign $::times($pin) early late
  set cell [expr {[get_full_name [$pin instance]] eq "" ? "port" : [get_property [$pin instance] ref_name]}]
  set point "[string repeat {  } $level][get_full_name $pin]"
  return [format "%-60s %-16s %-6s %8.3f %8.3f %s" $point $cell $kind $early $late [leaf_range $pins_below]]
}

# trunk plan: every driver from the clk_core pin to the regional gates, each gate, and the
# leaves below them
set trunk {}
foreach pin [dict values [array get gate_clock]] {
  for {set point $pin} {$point ne ""} {set point $parent($point)} {
    dict set trunk $point 1
  }
}

set heading [format "%-60s %-16s %-6s %8s %8s %7s %8s %8s %8s" point cell kind early late leaves "early" "late" "late"]
set subheading [format "%-60s %-16s %-6s %8s %8s %7s %8s %8s %8s" "" "" "" "" "" "" "min" "min" "max"]
set plan [list "Clock latency from each clock pin, in ns, at the slow corner with the 5% derate, measured on" \
  "$::env(FLAT_TOP_NETLIST) with $::env(FLAT_PARTITION_NETLIST) in each partition, parasitics:" \
  "[expr {[llength $top_spef] && [llength $partition_spef] ? "$top_spef and $partition_spef" : "none"}]." \
  "Skew and spread are the latest late less the earliest early arrival, less the early-late difference" \
  "on the path that all of them share." "" \
  "clk_core trunk, each driver from the pin to the regional gates (tap: the leaves that leave the" \
  "trunk at this point, gate: the leaves below the gate)" $heading $subheading]
if {[info exists order(clk_core)]} {
  set stack [list [lindex $order(clk_core) 0] 0]
  while {[llength $stack]} {
    set stack [lassign $stack pin level]
    set on {}
    set off {}
    foreach load $children($pin) {
      if {[dict exists $trunk $load]} {
        lappend on $load
      } elseif {[info exists summary($load)]} {
        lappend off $load
      }
    }
    set next_level [expr {$level + ([llength $on] > 1)}]
    set stack [list {*}[join [lmap load $on { list $load $next_level }]] {*}$stack]
    if {[dict exists $gate_names [get_full_name [$pin instance]]] && [get_property $pin lib_pin_name] eq "CLK"} {
      lappend plan [plan_row $pin gate [list $pin] $level]
    } elseif {[$pin is_driver]} {
      lappend plan [plan_row $pin [expr {[llength $off] ? "tap" : [llength $on] > 1 ? "split" : "trunk"}] $off $level]
    }
  }
  lappend plan "" "clk_core leaves by region" $heading $subheading
  foreach {label instance} $regional {
    lappend plan [format "%-60s %-16s %-6s %8s %8s %s" "below u_gate_$label" "" "" "" "" \
      [leaf_range [expr {[dict exists $below $instance] ? [dict get $below $instance] : {}}]]]
  }
  lappend plan [format "%-60s %-16s %-6s %8s %8s %s" "ungated" "" "" "" "" \
    [leaf_range [expr {[dict exists $below ""] ? [dict get $below ""] : {}}]]]
}
foreach name {clk_chn clk_cfg} {
  if {![info exists order($name)]} continue
  lappend plan "" "$name" $heading $subheading
  foreach instance $word_gates {
    set pin [gate_pin $instance CLK]
    if {$name eq "clk_chn" && [info exists times($pin)]} {
      lappend plan [plan_row $pin gate [list $pin] 0]
    }
  }
  lappend plan [format "%-60s %-16s %-6s %8s %8s %s" "every leaf" "" "" "" "" [leaf_range $leaves($name)]]
}
lappend plan "" "clock gate enables: setup slack of the library's gating check at the gate's own clock arrival"
lappend plan [format "%-60s %10s %10s" gate "slack" "arrival"]
foreach instance [lsort -dictionary [dict keys $enable_slack]] {
  lassign [dict get $enable_slack $instance] slack arrival
  lappend plan [format "%-60s %10.3f %10.3f" $instance $slack $arrival]
}

# table, printed and kept with the plan
set failed 0
set table [list [format "%-56s %9s %12s  %s" "figure (ns)" measured limit result]]
foreach entry $figures {
  lassign $entry label value limit bound
  if {$bound eq "none"} {
    lappend table [format "%-56s %9.3f %12s  %s" $label $value "" "reported"]
    continue
  }
  set met [expr {$bound eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$met} {
    set failed 1
  }
  lappend table [format "%-56s %9.3f %3s %8.3f  %s" $label $value [expr {$bound eq "max" ? "<=" : ">="}] $limit \
    [expr {$met ? "PASS" : "FAIL"}]]
}
foreach problem $problems {
  lappend table "FAIL $problem"
}

file mkdir [file dirname $::env(CLOCK_PLAN)]
set channel [open $::env(CLOCK_PLAN) w]
puts $channel [join [list {*}$plan "" {*}$table] \n]
close $channel

puts ""
puts [join $table \n]
puts "trunk plan written to $::env(CLOCK_PLAN), [expr {[clock seconds] - $start}] s"
if {$failed || [llength $problems] || ![llength $figures]} {
  exit 1
}
