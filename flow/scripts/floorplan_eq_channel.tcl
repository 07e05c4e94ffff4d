set stage_input $::env(BUILD_DIR)/synth.odb
source flow/scripts/load.tcl

# netlist clean-up
remove_buffers
source flow/scripts/scan_swap.tcl

# outline from the synthesized area, with one tie cell for each load of a tie
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    set loads 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        foreach iterm [[$pin getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set planned_area [expr {$cell_area * (1 + $::env(TREE_AND_REPAIR_ALLOWANCE)) + $macro_area}]
set core_area [expr {$planned_area / $::env(PARTITION_UTILIZATION)}]

# The die is a 1:1.5 portrait and the core adds only its margins. The margins are whole numbers
# of the site width and the row height, so that rows and Metal1 to Metal5 tracks share one grid.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set ratio $::env(ASPECT_RATIO)
set linear [expr {2 * $margin_y + 2 * $ratio * $margin_x}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $ratio * (4 * $margin_x * $margin_y - $core_area))) / (2 * $ratio)}]
set core_width [expr {round(($die_width - 2 * $margin_x) / 0.48) * 0.48}]
set core_height [expr {round(($ratio * $die_width - 2 * $margin_y) / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/scripts/tracks.tcl
source flow/scripts/tie_cells.tcl

# sram stack at the north edge, flush west
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set north_buffer [find_macro *burst_ram0*]
set middle_buffer [find_macro *burst_ram1*]
set survivor [find_macro *survivor_ram*]
set macro_height [expr {double([[$north_buffer getMaster] getHeight]) / $dbu}]
set core_top [expr {$margin_y + $core_height}]

# The two burst buffers face each other across one pin channel, which holds their read registers.
# The survivor RAM stands back to back with the middle buffer and faces the logic below.
set north_y [expr {$core_top - $macro_height}]
set middle_y [expr {$north_y - $::env(PIN_CHANNEL) - $macro_height}]
set survivor_y [expr {$middle_y - $::env(BACK_TO_BACK_GAP) - $macro_height}]
place_macro -macro_name [$north_buffer getName] -location [list $margin_x $north_y] -orientation R0
place_macro -macro_name [$middle_buffer getName] -location [list $margin_x $middle_y] -orientation MX
place_macro -macro_name [$survivor getName] -location [list $margin_x $survivor_y] -orientation R0

source flow/scripts/check_macros.tcl

# keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The pin channel holds the burst buffers' wrappers (read registers, enable gates and tie cells)
# and nothing else, because every net that ends there must leave through its east end, which the
# wrappers' own nets already half fill.
set halo $::env(MACRO_HALO)
set channel [odb::dbRegion_create $block pin_channel]
$channel setRegionType EXCLUSIVE
odb::dbBox_create $channel [[$north_buffer getBBox] xMin] [expr {[[$middle_buffer getBBox] yMax] + int($halo * $dbu)}] \
  [expr {[[$north_buffer getBBox] xMax] + int($halo * $dbu)}] [expr {[[$north_buffer getBBox] yMin] - int($halo * $dbu)}]
set channel_cells [odb::dbGroup_create $channel pin_channel]
set wrappers [list [file dirname [$north_buffer getName]]/ [file dirname [$middle_buffer getName]]/]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach wrapper $wrappers {
    if {[string first $wrapper [$inst getName]] == 0} {
      $channel_cells addInst $inst
    }
  }
}
puts "[llength [$channel_cells getInsts]] cells in the pin channel"

# pins on the south edge: burst_ west, soft_ east, clk_core at the centre
proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_name $port]
  }
  return $names
}
set centre [expr {$die_width / 2}]
set west_end [expr {$margin_x + 20}]
set east_end [expr {$die_width - $margin_x - 20}]
place_pin -pin_name clk_core -layer Metal4 -location [list $centre 0] -pin_size {0.3 2.0} -force_to_die_boundary
set_io_pin_constraint -region bottom:$west_end-[expr {$centre - 160}] -group \
  -pin_names [port_names burst_* status_*]
set_io_pin_constraint -region bottom:[expr {$centre - 160}]-[expr {$centre - 10}] \
  -pin_names [port_names rst_core_n scan_en scan_in*]
set_io_pin_constraint -region bottom:[expr {$centre + 10}]-[expr {$centre + 160}] \
  -pin_names [port_names scan_out*]
set_io_pin_constraint -region bottom:[expr {$centre + 160}]-$east_end -group \
  -pin_names [port_names soft_* meas_*]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96

write_db $::env(BUILD_DIR)/floorplan.odb
