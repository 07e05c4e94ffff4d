# The tree is built on the partition's final abstract, with which the top was floorplanned.
if {[file normalize $::env(PARTITION_VIEWS)] ne [file normalize $::env(FINAL_VIEWS)]} {
  error "the top's tree needs the partition's final views ($::env(FINAL_VIEWS)), and the top was built on $::env(PARTITION_VIEWS)"
}

# clk_core trunk: the clock mux at the south-west pin, repeaters north past the SRAMs and east
# along the partitions' south edge to the middle of the die, then a balanced H into the four
# partition gates. The dispatch gate and the ungated tree take their taps from the H nodes.
set trunk_y 664.0
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc trunk_inst {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
  }
  $inst setLocation [expr {round($x * $dbu / 480.0) * 480}] [expr {round($y * $dbu / 3780.0) * 3780}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
}

set mux [$block findInst u_clock_reset.u_mux_core.u_cell]
set core_net [[$mux findITerm X] getNet]
set gates {}
foreach index {0 1 2 3} {
  lappend gates [$block findInst u_clock_reset.u_gate_channel$index.u_cell]
}
set dispatch_gate [$block findInst u_clock_reset.u_gate_dispatch.u_cell]

# every other load of the mux is a leaf of the ungated tree
set ungated {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $mux && $inst ni $gates && $inst ne $dispatch_gate} {
    lappend ungated $iterm
  }
}
puts "clk_core trunk: [llength $ungated] ungated leaves"

# gates under their partitions' clock pins
set partition_x {}
foreach index {0 1 2 3} gate $gates {
  set pin [[$block findInst u_channel$index] findITerm clk_core]
  set x [pin_x $pin]
  lappend partition_x $x
  trunk_inst [$gate getName] [$gate getMaster] [expr {$x - 4.08}] 693.0
}
set middle [expr {([lindex $partition_x 1] + [lindex $partition_x 2]) / 2.0}]
set west_node [expr {([lindex $partition_x 0] + [lindex $partition_x 1]) / 2.0}]
set east_node [expr {([lindex $partition_x 2] + [lindex $partition_x 3]) / 2.0}]

# mux to the middle, a repeater about every 600 um
set mux_x [expr {double([lindex [$mux getLocation] 0]) / $dbu}]
set points [list [list [expr {$mux_x + 20}] 30.0] [list [expr {$mux_x + 20}] $trunk_y]]
set run [expr {$middle - $mux_x - 20}]
set steps [expr {int(ceil($run / 600.0))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend points [list [expr {$mux_x + 20 + $run * $step / $steps}] $trunk_y]
}
lappend points [list $middle $trunk_y]

foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] ne $mux} {
    $iterm disconnect
  }
}
set net $core_net
set trunk_nets [list $core_net]
set index 0
foreach point $points {
  set repeater [trunk_inst clk_core_trunk_$index $trunk_master {*}$point]
  [$repeater findITerm A] connect $net
  set net [trunk_net clk_core_trunk_$index]
  [$repeater findITerm X] connect $net
  lappend trunk_nets $net
  incr index
}
set middle_net $net

# the H: one node for each pair of partitions
set west [trunk_inst clk_core_h_west $trunk_master $west_node $trunk_y]
set east [trunk_inst clk_core_h_east $trunk_master $east_node $trunk_y]
[$west findITerm A] connect $middle_net
[$east findITerm A] connect $middle_net
set west_net [trunk_net clk_core_h_west]
set east_net [trunk_net clk_core_h_east]
[$west findITerm X] connect $west_net
[$east findITerm X] connect $east_net
lappend trunk_nets $west_net $east_net
foreach gate $gates net [list $west_net $west_net $east_net $east_net] {
  [$gate findITerm CLK] connect $net
}

# The gate cell is too weak for the partition's root, so a buffer beside the pin drives it.
set port_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach index {0 1 2 3} gate $gates x $partition_x {
  set output [$gate findITerm GCLK]
  set port_net [$output getNet]
  $output disconnect
  set gated_net [trunk_net clk_core_gated_$index]
  $output connect $gated_net
  set port_buffer [trunk_inst clk_core_partition_$index $port_master [expr {$x - 4}] 708.0]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm X] connect $port_net
}

# Taps: the dispatch gate and the ungated tree both from the middle node, because the dispatch
# region's tree is the deepest of the top's and must not start later than the partition gates.
set dispatch_tap [trunk_inst clk_core_tap_dispatch $trunk_master [expr {$middle + 40}] [expr {$trunk_y - 20}]]
[$dispatch_tap findITerm A] connect $middle_net
set dispatch_net [trunk_net clk_core_tap_dispatch]
[$dispatch_tap findITerm X] connect $dispatch_net
trunk_inst [$dispatch_gate getName] [$dispatch_gate getMaster] [expr {$middle + 40}] [expr {$trunk_y - 40}]
[$dispatch_gate findITerm CLK] connect $dispatch_net

set ungated_tap [trunk_inst clk_core_tap_ungated $trunk_master $middle [expr {$trunk_y - 20}]]
[$ungated_tap findITerm A] connect $middle_net
set ungated_net [trunk_net clk_core_ungated]
[$ungated_tap findITerm X] connect $ungated_net
foreach iterm $ungated {
  $iterm connect $ungated_net
}

# The trunk is routed at double width and spacing, and the stock builder works only below the
# taps and on the other clocks.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set tree_names [list [$ungated_net getName] [[[$dispatch_gate findITerm GCLK] getNet] getName]]
foreach name {u_clock_reset.u_mux_chn.u_cell u_clock_reset.u_mux_cfg.u_cell} {
  lappend tree_names [[[[$block findInst $name] findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match u_ingress*u_gate.u_cell [$inst getName]]} {
    lappend tree_names [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_args -clk_nets [join $tree_names " "]
