set stage_input $::env(BUILD_DIR)/synth.odb
source flow/scripts/load.tcl

# netlist clean-up
remove_buffers
source flow/scripts/scan_swap.tcl

# macros by query
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set partitions [find_macros eq_channel]
set memories [find_macros RM_IHPSG13_1P_512x64*]
if {[llength $partitions] != 4 || [llength $memories] != 4} {
  error "expected four partitions and four user-state SRAMs, found [llength $partitions] and [llength $memories]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]

# The outline follows the partition row: four partitions 60 um apart with a plain gap at each end,
# and a die of 2:1 whose south strip below the row holds the top's own logic and SRAMs.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set gap $::env(PARTITION_GAP)
set core_width [expr {ceil((4 * $partition_width + 3 * $gap + 2 * $::env(END_GAP)) / 0.48) * 0.48}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {round(($::env(ASPECT_RATIO) * $die_width - 2 * $margin_y) / 3.78) * 3.78}]
set die_height [expr {$core_height + 2 * $margin_y}]
set strip [expr {$core_height - $partition_height}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, south strip %.0f um" \
  $core_width $core_height $die_width $die_height $strip]
if {$strip < $memory_height + 300} {
  error "south strip of $strip um leaves no room for the top's logic"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/scripts/tracks.tcl
source flow/scripts/tie_cells.tcl

# partitions in a row along the north edge, unmirrored, pins facing south
set core_top [expr {$margin_y + $core_height}]
set x [expr {$margin_x + $::env(END_GAP)}]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x [expr {$core_top - $partition_height}]] \
    -orientation R0 -exact
  set x [expr {$x + $partition_width + $gap}]
}

# user-state SRAMs on the south edge, two on each side of the register file, pins facing north
set centre [expr {$die_width / 2}]
set half_file [expr {$::env(REGISTER_FILE_WIDTH) / 2.0}]
set pair_gap [expr {2 * $::env(MACRO_HALO)}]
set memory_x [list \
  [expr {$centre - $half_file - 2 * $memory_width - $pair_gap}] \
  [expr {$centre - $half_file - $memory_width}] \
  [expr {$centre + $half_file}] \
  [expr {$centre + $half_file + $memory_width + $pair_gap}]]
foreach memory $memories x $memory_x {
  place_macro -macro_name [$memory getName] -location [list $x $margin_y] -orientation MX
}

source flow/scripts/check_macros.tcl

# keep-outs, and the channels between partitions carry wires only
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$east_box yMax]) / $dbu}]]
}

# pins by interface: samples west, soft values east, clocks, resets, register port and scan south
proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_name $port]
  }
  return $names
}
set row_bottom [expr {$core_top - $partition_height}]
set strip_low [expr {$margin_y + 20}]
set strip_high [expr {$row_bottom - 20}]
set west_end [expr {$margin_x + 20}]
place_pin -pin_name clk_core -layer Metal4 -location [list $west_end 0] -pin_size {0.3 2.0} -force_to_die_boundary
place_pin -pin_name scan_clk -layer Metal4 -location [list [expr {$west_end + 20}] 0] -pin_size {0.3 2.0} \
  -force_to_die_boundary
place_pin -pin_name clk_cfg -layer Metal4 -location [list $centre 0] -pin_size {0.3 2.0} -force_to_die_boundary
set_io_pin_constraint -region left:$strip_low-$strip_high -pin_names [port_names in_* clk_chn]
set_io_pin_constraint -region right:$strip_low-$strip_high -pin_names [port_names out_*]
set_io_pin_constraint -region bottom:[expr {$centre - $half_file + 10}]-[expr {$centre - 10}] \
  -pin_names [port_names scan_mode scan_en scan_in* scan_out* rst_*]
set_io_pin_constraint -region bottom:[expr {$centre + 10}]-[expr {$centre + $half_file - 10}] \
  -pin_names [port_names cfg_*]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.96

write_db $::env(BUILD_DIR)/floorplan.odb
