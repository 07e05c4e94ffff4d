set stage_input $::env(BUILD_DIR)/place.odb
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)

# The pin channel's region kept the wrappers' cells together through placement. The legalizer
# admits no other cell to a region, which would push the tree's leaf buffers and later repair
# buffers out of the channel, so the regions go once the cells are placed.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# The library's fanout limit of 8 binds the tree too, so leaves are clustered by eight at most.
set tree_args [list -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -repair_clock_nets -dont_use_dummy_load]

# the top's clk_core trunk is placed by its own script, and the stock tree is built below its taps
if {[file exists flow/scripts/trunk_$::env(DESIGN_NAME).tcl]} {
  source flow/scripts/trunk_$::env(DESIGN_NAME).tcl
}
# The builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so
# their clock pins leave the clock net and each is hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

clock_tree_synthesis {*}$tree_args

# The builder can leave a register on a net of the tree's upper levels, beside the inputs of
# buffers: in the partition one read register in the pin channel hung 435 um from its driver, with
# 459 ps of clock slew. Each such register moves to the nearest leaf net of the same tree (the same
# clock, behind the same gate) that has room under the fanout limit of 8, within 150 um, or else
# gets a buffer of its own. A leaf net drives registers and no tree buffer.
proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc drives_tree_buffer {net} {
  foreach iterm [input_loads $net] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
# the net where the tree starts: up through buffers and delay cells to a mux, a gate or a port
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set upper_nets {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[drives_tree_buffer $net]} {
    lappend upper_nets $net
  } else {
    lappend leaf_nets $inst $net [tree_root $net]
  }
}
set moved 0
set own_buffers 0
foreach net $upper_nets {
  set root [tree_root $net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[tree_cell $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach {leaf leaf_net leaf_root} $leaf_nets {
      if {$leaf_root ne $root || [llength [input_loads $leaf_net]] >= 8} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    # A leaf wire longer than 1.5 times the partition's buffer distance of 100 um would add more
    # slew than it saves. At the top, whose trees are sparser, such a register gets a buffer of its
    # own beside it instead, fed from the net above the nearest leaf buffer of its tree, as the SRAM
    # clocks are, so that it stays at the leaves' depth (in run S3 one left on an upper net had
    # 218 ps of clock slew for 150).
    if {$best eq "NULL" || $best_distance > 150 * $dbu} {
      set parent NULL
      set parent_distance 0
      foreach {leaf leaf_net leaf_root} $leaf_nets {
        set above [[$leaf findITerm A] getNet]
        if {$leaf_root ne $root || [llength [input_loads $above]] >= 8} {
          continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$parent eq "NULL" || $distance < $parent_distance} {
          set parent $above
          set parent_master [$leaf getMaster]
          set parent_distance $distance
        }
      }
      if {$parent eq "NULL"} {
        puts "register [$inst getName] stays on [$net getName]: no leaf of its tree has room, nor the net above one"
        continue
      }
      set buffer [odb::dbInst_create $block $parent_master clkreg_$own_buffers]
      set own_net [odb::dbNet_create $block clkreg_$own_buffers]
      $own_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $own_net
      $iterm disconnect
      $iterm connect $own_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "register %s moved from %s to a buffer of its own on %s (the nearest leaf with room: %s)" \
        [$inst getName] [$net getName] [$parent getName] \
        [expr {$best eq "NULL" ? "none" : [format "%.0f um away" [expr {double($best_distance) / $dbu}]]}]]
      incr own_buffers
      continue
    }
    puts [format "register %s moved from %s to %s (%.0f um from its leaf buffer)" [$inst getName] \
      [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "$moved registers moved off the tree's upper levels, $own_buffers given a buffer of their own"

# Each SRAM clock gets a buffer of its own beside the pin, fed from the net above the nearest leaf
# buffer whose net still has room under the fanout limit of 8.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set drives_registers 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaf_buffers $inst
  }
}
puts "[llength $leaf_buffers] leaf buffers"
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set memory_index 0
foreach {iterm net} $memory_clocks {
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  set own_tree [tree_buffers $net]
  foreach inst $leaf_buffers {
    if {$inst ni $own_tree} {
      continue
    }
    set parent [[$inst findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer can take the clock of [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkmem_$memory_index]
  set memory_net [odb::dbNet_create $block clkmem_$memory_index]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $memory_net
  $iterm connect $memory_net
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set y [expr {[$macro_box yMin] - 5 * [[$best getMaster] getHeight]}]
  } else {
    set y [expr {[$macro_box yMax] + 4 * [[$best getMaster] getHeight]}]
  }
  $buffer setLocation [expr {$pin_x - [[$best getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "memory clock %s/%s on a buffer beside it, fed from the net of %s (%.0f um away)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr memory_index
}
write_db $::env(BUILD_DIR)/tree.odb
