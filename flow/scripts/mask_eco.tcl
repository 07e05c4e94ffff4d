# The channel mask as an ECO on release 1.1's routed top. Every object is found by query in the
# start database. The logic below is that of the patched RTL: most of it stands between a
# register and the logic that reads it, so that the start's own logic sees a masked channel's
# outputs at 0 and a mask access as a record access, and only the mask registers, their read
# data, write_ignored and the merge's grant get logic of their own.
set ::clock_tree_built 1
set stage_input $::env(MASK_ECO_INPUT)
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/route_edit.tcl
edit_setup

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# the one flip-flop that holds a register bit of the start's netlist
proc flop {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$register\$" [plain [$inst getName]]] == 0 && [is_flop $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $register: [llength $found] flip-flops in the start database"
  }
  return [lindex $found 0]
}

proc q_net {register} {
  return [[[flop $register] findITerm Q] getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  return [odb::dbNet_create $block $name]
}

# a new cell and the nets on its pins; its output gets a new net of the given name
set ::new_cells {}
proc cell {name master pins {output {}}} {
  set block [ord::get_db_block]
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name as $master"
  }
  set inst [odb::dbInst_create $block $found $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  if {$output ne ""} {
    # Verilog has one name space for instances and nets
    set net [new_net [expr {$output eq $name ? "${name}_net" : $output}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    return $net
  }
  return $inst
}

# A gate between a register's D pin and the logic that drives it: the old next state goes to the
# gate's named pin, the gate's output to the D pin.
proc splice_d {register name master old_pin pins} {
  set d [[flop $register] findITerm D]
  set old [$d getNet]
  set new [cell $name $master [dict merge $pins [list $old_pin $old]] $name]
  $d disconnect
  $d connect $new
  return $new
}

# The flops that an input pin's logic reaches, through combinational cells only.
proc reached_flops {iterm} {
  set seen {}
  set flops {}
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_flop $inst]} {
      lappend flops [plain [$inst getName]]
      continue
    }
    if {[$inst isBlock]} {
      lappend flops [plain [$inst getName]]
      continue
    }
    if {[dict size $seen] > 50000} {
      error "the logic after [plain [[$iterm getInst] getName]] is too large to follow"
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach next [[$out getNet] getITerms] {
        if {![$next isOutputSignal] && [[$next getMTerm] getSigType] ne "CLOCK"} {
          lappend queue [$next getInst]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Moves the loads of a net to another net. The scan path and antenna diodes stay, and so does
# every load for which the filter, given the pin, returns 0.
proc move_loads {net new {filter {}}} {
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $::new_cells $inst] >= 0 ||
        [[$iterm getMTerm] getName] eq "SCD" || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {$filter ne "" && ![{*}$filter $iterm]} {
      continue
    }
    $iterm disconnect
    $iterm connect $new
    incr moved
  }
  if {!$moved} {
    error "no load of [plain [$net getName]] was moved"
  }
  return $moved
}

proc reaches_only {pattern iterm} {
  set flops [reached_flops $iterm]
  set hits [lsearch -all -inline $flops $pattern]
  if {[llength $hits] && [llength $hits] != [llength $flops]} {
    error "[plain [[$iterm getInst] getName]] reaches $pattern and other registers: $flops"
  }
  return [expr {[llength $hits] > 0}]
}

proc reaches_none {pattern iterm} {
  return [expr {![reaches_only $pattern $iterm]}]
}

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_list [open $::env(BUILD_DIR)/start_cells.txt w]
puts $start_list [join [dict keys $before_insts] \n]
close $start_list
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

remove_fillers
global_route -start_incremental

# mask registers, reset only by the configuration reset's copy in clk_core
set decode [q_net {u_register_file/core_state[2]}]
set is_record [q_net u_register_file/core_is_record]
set offset0 [q_net {u_register_file/core_offset[0]}]
set offset2 [q_net {u_register_file/core_offset[2]}]
set core_write [q_net u_register_file/record_write]
set mask_reset [[[$block findInst u_clock_reset.u_sync_cfg_core.u_bypass] findITerm X] getNet]
set flop_master sg13g2_sdfrbpq_1

set core_is_mask [cell mask_core_is_mask sg13g2_and2_1 [list A $offset2 B $offset0] mask_core_is_mask]
set decode_mask [cell mask_decode sg13g2_and2_1 [list A $decode B $core_is_mask] mask_decode]
set mask_select [cell mask_select sg13g2_nor2b_1 [list A $is_record B_N $decode_mask] mask_select]
set mask_load [cell mask_load sg13g2_and2_1 [list A $mask_select B $core_write] mask_load]

# The registers' reset, load enable and write data run from the register file and the reset
# synchronizer across the die, each from a buffer at its source: left to repair_design, which
# judges its buffers on wire-load models here (EST-0027), two of them came out at their
# capacitance limit once routed (run M4).
set source_side {}
set reset_source [$block findInst u_clock_reset.u_sync_cfg_core.u_bypass]
set mask_reset [cell mask_drive_reset sg13g2_buf_8 [list A $mask_reset] mask_drive_reset]
dict set source_side mask_drive_reset $reset_source
set mask_load [cell mask_drive_load sg13g2_buf_8 [list A $mask_load] mask_drive_load]

# Each register stands beside the gates on its partition's outputs, since those paths carry the
# partition's own timing (run M3: from the register file they came 1.8 ns late). A strong buffer
# beside the register drives those gates, and a second one the register file's read data and the
# output merge, whose paths have most of a cycle to spare.
set mask {}
set mask_far {}
set mask_registers {}
foreach bit {0 1 2 3} {
  set wdata [cell mask_drive_wdata_$bit sg13g2_buf_4 [list A [q_net "u_register_file/record_wdata\[$bit\]"]] mask_drive_wdata_$bit]
  dict set source_side mask_drive_wdata_$bit [flop "u_register_file/record_wdata\[$bit\]"]
  set q [new_net "u_register_file/channel_mask\\\[$bit\\\]"]
  set next [new_net mask_next_$bit]
  set register [cell "u_register_file/channel_mask\\\[$bit\\\]\$_DFFE_PN0P_" $flop_master [list Q $q D $next RESET_B $mask_reset]]
  cell mask_hold_$bit sg13g2_mux2_1 [list A0 $q A1 $wdata S $mask_load X $next]
  lappend mask [cell mask_near_$bit sg13g2_buf_8 [list A $q] mask_near_$bit]
  lappend mask_far [cell mask_far_$bit sg13g2_buf_4 [list A $q] mask_far_$bit]
  lappend mask_registers $register
}

# read data of a mask read, the select from four buffers of eight loads each under the fanout limit
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit % 8 == 0} {
    set read_select [cell mask_drive_select_[expr {$bit / 8}] sg13g2_buf_2 [list A $mask_select] mask_drive_select_[expr {$bit / 8}]]
  }
  if {$bit < 4} {
    splice_d "u_register_file/core_rdata\[$bit\]" mask_read_$bit sg13g2_mux2_1 A0 [list A1 [lindex $mask_far $bit] S $read_select]
  } else {
    splice_d "u_register_file/core_rdata\[$bit\]" mask_read_$bit sg13g2_nor2b_1 B_N [list A $read_select]
  }
}

# clk_cfg side: a mask access that is not ignored is decoded as a record access
set addr {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend addr [q_net "u_register_file/addr_q\[$bit\]"]
}
set write_q [q_net u_register_file/write_q]
set req_q [q_net u_register_file/req_q]
set enable [q_net u_register_file/enable]
set idle [q_net {u_register_file/host_state[3]}]
set core_request [q_net u_register_file/core_request]
set drained_cfg [q_net u_register_file/u_sync_drained.q]
set core_ack_cfg [q_net u_register_file/u_sync_core_ack.q]
set wdata {}
foreach bit {0 1 2 3} {
  lappend wdata [q_net "u_register_file/wdata_q\[$bit\]"]
}

set zero_low [cell mask_addr_zero_0 sg13g2_nor4_1 [list A [lindex $addr 3] B [lindex $addr 4] C [lindex $addr 5] D [lindex $addr 6]] mask_addr_zero_0]
set zero_mid [cell mask_addr_zero_1 sg13g2_nor4_1 [list A [lindex $addr 7] B [lindex $addr 8] C [lindex $addr 9] D [lindex $addr 10]] mask_addr_zero_1]
set zero_high [cell mask_addr_zero_2 sg13g2_nor4_1 [list A [lindex $addr 11] B [lindex $addr 12] C [lindex $addr 13] D [lindex $addr 14]] mask_addr_zero_2]
set zero_ends [cell mask_addr_zero_3 sg13g2_nor2_1 [list A [lindex $addr 1] B [lindex $addr 15]] mask_addr_zero_3]
set zeros [cell mask_addr_zeros sg13g2_and4_1 [list A $zero_low B $zero_mid C $zero_high D $zero_ends] mask_addr_zeros]
set is_mask [cell mask_is_mask sg13g2_and3_1 [list A $zeros B [lindex $addr 0] C [lindex $addr 2]] mask_is_mask]

set all_masked [cell mask_all_masked sg13g2_and4_1 [list A [lindex $wdata 0] B [lindex $wdata 1] C [lindex $wdata 2] D [lindex $wdata 3]] mask_all_masked]
set refused [cell mask_refused sg13g2_or2_1 [list A $enable B $all_masked] mask_refused]
set mask_write [cell mask_write sg13g2_and2_1 [list A $is_mask B $write_q] mask_write]
set ignored [cell mask_ignored sg13g2_and2_1 [list A $mask_write B $refused] mask_ignored]
set to_core [cell mask_to_core sg13g2_nor2b_1 [list A $ignored B_N $is_mask] mask_to_core]

set record_bit [cell mask_decode_record sg13g2_or2_1 [list A [lindex $addr 12] B $to_core] mask_decode_record]
move_loads [lindex $addr 12] $record_bit {reaches_none {u_register_file/core_is_record*}}

# the acknowledge of a mask write waits for drained, once the request is up
set not_drained [cell mask_not_drained sg13g2_inv_1 [list A $drained_cfg] mask_not_drained]
set waiting [cell mask_waiting sg13g2_and3_1 [list A $mask_write B $core_request C $not_drained] mask_waiting]
set ack_seen [cell mask_ack_seen sg13g2_nor2b_1 [list A $waiting B_N $core_ack_cfg] mask_ack_seen]
move_loads $core_ack_cfg $ack_seen

# an ignored mask write sets write_ignored
set ignored_now [cell mask_ignored_now sg13g2_and3_1 [list A $idle B $req_q C $ignored] mask_ignored_now]
splice_d u_register_file/write_ignored mask_write_ignored sg13g2_or2_1 A [list B $ignored_now]

# A masked channel's outputs are seen at 0 everywhere in the top. Each gate stands beside the
# logic that it feeds, so that the partition's own driver still drives the long wire from its pin.
set placed {}
foreach index {0 1 2 3} {
  set channel [$block findInst u_channel$index]
  foreach port {status_free status_busy soft_valid meas_valid} {
    set net [[$channel findITerm $port] getNet]
    set seen [cell mask_${port}_$index sg13g2_nor2b_2 [list A [lindex $mask $index] B_N $net] mask_${port}_$index]
    move_loads $net $seen
    set xs {}
    set ys {}
    foreach iterm [$seen getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    dict set placed mask_${port}_$index [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}

# The readies into a masked channel are held at 0 too, since its gate enable is registered and
# the channel is clocked once more after its mask takes effect. The measurement's ready is gated
# at the partition's pin, so that the top's driver still drives the long wire. The soft-value
# ready is gated where the merge's grant enters its ready gate instead: at channel 0's pin the
# gate added 0.4 ns to the path from skid_valid, which then missed setup by 0.123 ns in flat
# timing (run M10), while the grant's side of that gate had 1.4 ns to spare.
proc driver_through_buffers {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The ready gate's input that carries the grant, with the gate that holds it off while masked:
# on a nor2b's B_N the grant itself, ANDed with the mask's inverse; on a nor2's input the grant's
# inverse, ORed with the mask.
proc grant_input {gate grant} {
  set master [[$gate getMaster] getName]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net eq $grant && [[$iterm getMTerm] getName] eq "B_N" && [string match {sg13g2_nor2b_*} $master]} {
      return [list $iterm sg13g2_nor2b_1 B_N]
    }
    set inverter [driver_through_buffers $net]
    if {$inverter ne "" && [string match {sg13g2_inv_*} [[$inverter getMaster] getName]] &&
        [[$inverter findITerm A] getNet] eq $grant && [string match {sg13g2_nor2_*} $master]} {
      return [list $iterm sg13g2_or2_1 B]
    }
  }
  error "ready gate [plain [$gate getName]]: no input that carries the grant alone"
}

foreach index {0 1 2 3} {
  set channel [$block findInst u_channel$index]
  set pin [$channel findITerm meas_ready]
  set net [$pin getNet]
  set seen [cell mask_meas_ready_$index sg13g2_nor2b_1 [list A [lindex $mask $index] B_N $net] mask_meas_ready_$index]
  $pin disconnect
  $pin connect $seen
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "u_channel$index/meas_ready has no pin shape"
  }
  dict set placed mask_meas_ready_$index [list $x $y]

  set ready_gate [driver_through_buffers [[$channel findITerm soft_ready] getNet]]
  lassign [grant_input $ready_gate [q_net "u_output_merge/grant\[$index\]"]] load master grant_pin
  set held [cell mask_soft_ready_$index $master [list A [lindex $mask $index] $grant_pin [$load getNet]] mask_soft_ready_$index]
  $load disconnect
  $load connect $held
  dict set placed mask_soft_ready_$index [$ready_gate getLocation]
  puts "mask ECO: soft_ready of u_channel$index held at [plain [$ready_gate getName]]/[[$load getMTerm] getName] by $master"
}

# each register, its hold multiplexer and its two buffers start at the mean of its four gates
foreach index {0 1 2 3} {
  set xs {}
  set ys {}
  foreach port {status_free status_busy soft_valid meas_valid} {
    lassign [dict get $placed mask_${port}_$index] x y
    lappend xs $x
    lappend ys $y
  }
  set centre [list [expr {round([tcl::mathop::+ {*}$xs] / 4.0)}] [expr {round([tcl::mathop::+ {*}$ys] / 4.0)}]]
  foreach name [list [[lindex $mask_registers $index] getName] mask_hold_$index mask_near_$index mask_far_$index] {
    dict set placed $name $centre
  }
}

# the output merge drops a grant that a masked channel holds
set grant {}
foreach index {0 1 2 3} {
  lappend grant [q_net "u_output_merge/grant\[$index\]"]
}
set kept_low [cell mask_grant_low sg13g2_a22oi_1 [list A1 [lindex $grant 0] A2 [lindex $mask_far 0] B1 [lindex $grant 1] B2 [lindex $mask_far 1]] mask_grant_low]
set kept_high [cell mask_grant_high sg13g2_a22oi_1 [list A1 [lindex $grant 2] A2 [lindex $mask_far 2] B1 [lindex $grant 3] B2 [lindex $mask_far 3]] mask_grant_high]
set drop [cell mask_grant_drop sg13g2_nand2_1 [list A $kept_low B $kept_high] mask_grant_drop]
foreach index {0 1 2 3} {
  splice_d "u_output_merge/grant\[$index\]" mask_grant_$index sg13g2_nor2b_1 B_N [list A $drop]
}
puts "mask ECO: [llength $::new_cells] cells of logic"
global_connect

# Each new cell starts at the mean of the pins that it shares with start cells, a block's pin at
# the pin itself, leaving out the mask's own nets, which run to every partition. Cells that only
# join new cells follow in a second pass. The legalizer then moves the new cells alone.
proc is_mask_net {net} {
  return [expr {[string match {u_register_file/channel_mask*} [$net getName]] ||
    [string match {mask_near_*} [$net getName]] || [string match {mask_far_*} [$net getName]] ||
    [string match {mask_drive_*} [$net getName]]}]
}

proc start_position {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_mask_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ([lsearch -exact $::new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]])} {
        continue
      }
      if {[dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
      } elseif {[$neighbour isBlock]} {
        lassign [$other getAvgXY] found x y
      } else {
        lassign [$neighbour getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# a buffer at a start cell's output stands beside that cell
dict for {name source} $source_side {
  dict set placed $name [$source getLocation]
}
foreach pass {1 2 3} {
  foreach inst $::new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set position [start_position $inst $placed]
    if {[llength $position]} {
      dict set placed [$inst getName] $position
    }
  }
}
foreach inst $::new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "no start position for [plain [$inst getName]]"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]]} {
    lappend kept $inst
  }
}
legalize_new $kept

# The mask registers' clocks follow the tree stage's rule for a register (cts.tcl): the nearest
# leaf buffer of the top's ungated clk_core tree with room under the fanout limit within 150 um,
# measured as the tree stage measures it, or else a buffer of its own beside the register, of the
# leaf buffers' cell, on the net above the nearest leaf buffer whose net has room.
proc is_tree_cell {inst} {
  return [expr {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]}]
}

# the tree builder's leaf buffers below a net, with the net that each drives
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      set drives_buffer 0
      foreach load [$out getITerms] {
        if {![$load isOutputSignal] && [is_tree_cell [$load getInst]]} {
          set drives_buffer 1
        }
      }
      if {$drives_buffer} {
        lappend queue $out
      } elseif {[string match clkbuf_* [$inst getName]]} {
        lappend leaves $inst $out
      }
    }
  }
  return $leaves
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set fanout_limit 8
set leaf_reach [expr {150 * $dbu}]
set tap [[[$block findInst clk_core_tap_ungated] findITerm X] getNet]
set leaves [tree_leaves $tap]
puts "mask ECO: [expr {[llength $leaves] / 2}] leaf buffers below [$tap getName]"
foreach bit {0 1 2 3} register $mask_registers {
  set clock_pin [$register findITerm CLK]
  lassign [$register getLocation] x y
  set best NULL
  set parent NULL
  foreach {leaf net} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[input_count $net] < $fanout_limit && ($best eq "NULL" || $reach < $best_reach)} {
      set best $net
      set best_reach $reach
    }
    set above [[$leaf findITerm A] getNet]
    if {[input_count $above] < $fanout_limit && ($parent eq "NULL" || $reach < $parent_reach)} {
      set parent $above
      set parent_master [$leaf getMaster]
      set parent_reach $reach
    }
  }
  if {$best ne "NULL" && $best_reach <= $leaf_reach} {
    $clock_pin connect $best
    puts [format "mask ECO: mask register %d on leaf %s, now %d sinks, buffer %.0f um away" $bit [$best getName] \
      [input_count $best] [expr {double($best_reach) / $dbu}]]
    continue
  }
  if {$parent eq "NULL"} {
    error "mask register $bit: no leaf of [$tap getName] with room within 150 um, nor a net above a leaf with room"
  }
  set buffer [cell mask_clkreg_$bit [$parent_master getName] [list A $parent]]
  set own_net [new_net mask_clkreg_${bit}_net]
  $own_net setSigType CLOCK
  [$buffer findITerm X] connect $own_net
  $clock_pin connect $own_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "mask ECO: mask register %d on a buffer of its own on %s (nearest leaf with room: %s)" $bit \
    [$parent getName] [expr {$best eq "NULL" ? "none" : [format "%.0f um away" [expr {double($best_reach) / $dbu}]]}]]
}

global_connect
legalize_new $kept

# The nets with a non-default rule that the ECO leaves alone keep their wires, and detailed
# routing holds them as special wiring (route_held), so a new cell whose signal pin lies under or
# beside one of their Metal1 or Metal2 shapes cannot be reached without a short. In run M8 the
# write gate mask_write stood with its pin B under a Metal2 wire of clknet_2_2_0_cfg_clock, and
# that short stayed through every stage to sign-off. Such a cell moves along its row to the
# nearest free site where every signal pin is at least the Metal2 spacing away from those shapes.
proc held_rule_shapes {before_nets} {
  set boxes {}
  foreach net [rule_nets] {
    set ids [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne $ids} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape cget -layer] getName]
        }
        if {$layer in {Metal1 Metal2}} {
          set box [$item getBox]
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
  return $boxes
}

# the held shape that a signal pin of inst would meet with the cell moved by dx, or {}
proc pin_conflict {inst dx shapes margin} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x1 [expr {[$pin xMin] + $dx - $margin}]
    set x2 [expr {[$pin xMax] + $dx + $margin}]
    set y1 [expr {[$pin yMin] - $margin}]
    set y2 [expr {[$pin yMax] + $margin}]
    foreach shape $shapes {
      lassign $shape sx1 sy1 sx2 sy2 name
      if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
        return [list [$iterm getMTerm] $name]
      }
    }
  }
  return {}
}

proc clear_held_shapes {cells before_nets} {
  set block [ord::get_db_block]
  set margin [expr {round(0.21 * [$block getDbUnitsPerMicron])}]
  set shapes [held_rule_shapes $before_nets]
  set moved 0
  foreach inst $cells {
    set conflict [pin_conflict $inst 0 $shapes $margin]
    if {![llength $conflict]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] cx1 cy1 cx2 cy2
    set row NULL
    foreach candidate [$block getRows] {
      set rbox [$candidate getBBox]
      if {[$rbox yMin] == $cy1 && [$rbox xMin] <= $cx1 && [$rbox xMax] >= $cx2} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      error "[plain [$inst getName]]: no row under it"
    }
    set site [[$row getSite] getWidth]
    set rbox [$row getBBox]
    set reach [expr {100 * $site}]
    # what stands in the row within reach: cells, macros and placement blockages
    set taken {}
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {$other ne $inst && [$obox yMin] < $cy2 && [$obox yMax] > $cy1 &&
          [$obox xMax] > $cx1 - $reach && [$obox xMin] < $cx2 + $reach} {
        lappend taken [list [$obox xMin] [$obox xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set obox [$blockage getBBox]
      if {[$obox yMin] < $cy2 && [$obox yMax] > $cy1} {
        lappend taken [list [$obox xMin] [$obox xMax]]
      }
    }
    set found {}
    for {set step 1} {$step <= 100 && ![llength $found]} {incr step} {
      foreach dx [list [expr {$step * $site}] [expr {-$step * $site}]] {
        set nx1 [expr {$cx1 + $dx}]
        set nx2 [expr {$cx2 + $dx}]
        if {$nx1 < [$rbox xMin] || $nx2 > [$rbox xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $nx2 && [lindex $span 1] > $nx1} {
            set free 0
            break
          }
        }
        if {$free && ![llength [pin_conflict $inst $dx $shapes $margin]]} {
          set found $dx
          break
        }
      }
    }
    if {![llength $found]} {
      error "[plain [$inst getName]]: pin [[lindex $conflict 0] getName] meets [lindex $conflict 1], and no free site within 100 sites clears it"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $found}] $y
    puts [format "mask ECO: %s moved %+.2f um along its row, its pin %s having met %s" [plain [$inst getName]] \
      [expr {double($found) / [$block getDbUnitsPerMicron]}] [[lindex $conflict 0] getName] [lindex $conflict 1]]
    incr moved
  }
  puts "mask ECO: $moved new cells moved clear of the held wires"
}

clear_held_shapes $::new_cells $before_nets
check_placement -verbose

# Each register joins a clk_core chain ahead of the nearest register of that domain in a chain.
set chains [open $::env(MASK_CHAINS_INPUT)]
set chain_lines [split [string trimright [read $chains] \n] \n]
close $chains
set mask_names [lmap register $mask_registers {$register getName}]
foreach bit {0 1 2 3} register $mask_registers {
  lassign [$register getLocation] x y
  set best {}
  set line_index 0
  foreach line $chain_lines {
    lassign [regexp -all -inline {\S+} $line] chain domain name
    if {$domain eq "clk_core" && $name ni $mask_names} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan chain register $name is not in the database"
      }
      lassign [$inst getLocation] ix iy
      set reach [expr {abs($ix - $x) + abs($iy - $y)}]
      if {![llength $best] || $reach < [lindex $best 0]} {
        set best [list $reach $line_index $inst $chain]
      }
    }
    incr line_index
  }
  lassign $best reach line_index next chain
  set scan_in [[$next findITerm SCD] getNet]
  [$register findITerm SCD] connect $scan_in
  [$register findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$register findITerm Q] getNet]
  set chain_lines [linsert $chain_lines $line_index "$chain clk_core [$register getName]"]
  puts [format "mask ECO: mask register %d in chain %s ahead of %s, %.0f um away" $bit $chain [plain [$next getName]] \
    [expr {double($reach) / $dbu}]]
}
set chains [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chains [join $chain_lines \n]
close $chains

# A start net that the ECO's loads take over Liberty's fanout limit of 8 (antenna diodes not
# counted) hands those loads to a net of the same signal with room: one behind a buffer among its
# loads or ahead of the buffer that drives it. In run M6 three nets reached 9 so: a read address
# bit and the two scan nets that two mask registers took over.
proc real_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc same_signal_nets {net} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $::new_cells $inst] >= 0 || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        continue
      }
      set other [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]] getNet]
      if {$other ne "NULL" && ![dict exists $seen [$other getName]] && [$other getSigType] ni {POWER GROUND CLOCK}} {
        dict set seen [$other getName] 1
        lappend found $other
        lappend queue $other
      }
    }
  }
  return $found
}

foreach net [$block getNets] {
  if {![dict exists $before_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set excess [expr {[real_loads $net] - $fanout_limit}]
  if {$excess <= 0} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $::new_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    }
  }
  foreach iterm [lrange $new_loads 0 [expr {$excess - 1}]] {
    set target NULL
    foreach other [same_signal_nets $net] {
      if {[real_loads $other] < $fanout_limit} {
        set target $other
        break
      }
    }
    if {$target eq "NULL"} {
      error "[plain [$net getName]] is over the fanout limit with the ECO's loads, and no net of the same signal has room"
    }
    $iterm disconnect
    $iterm connect $target
    puts [format "mask ECO: %s/%s moved from %s (%d loads) to %s (now %d loads)" [plain [[$iterm getInst] getName]] \
      [[$iterm getMTerm] getName] [plain [$net getName]] [real_loads $net] [plain [$target getName]] [real_loads $target]]
  }
}

if {[info exists ::env(MASK_ECO_STOP)] && $::env(MASK_ECO_STOP) eq "logic"} {
  write_db $::env(BUILD_DIR)/mask_logic.odb
  exit
}

# Only the nets that the ECO touched lose their wires and are routed again. The trunk and the
# tree's upper nets keep theirs.
set rule_nets [rule_nets]
set rule_before [geometry $rule_nets]
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "start cell [plain $name] was changed or moved"
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "mask ECO: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/mask_congestion.rpt -allow_congestion
source flow/scripts/check_supplies.tcl
set changed [route_held mask $rule_nets $rule_before [dict keys $touched]]
if {[llength $changed]} {
  error "the wires of [llength $changed] untouched nets with a non-default rule differ after the ECO: [lrange $changed 0 4]"
}
write_db $::env(BUILD_DIR)/mask_edit.odb
