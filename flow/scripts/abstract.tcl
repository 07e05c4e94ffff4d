set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
set stage $::env(ABSTRACT_STAGE)
set views $::env(ABSTRACT_DIR)
read_db $::env(BUILD_DIR)/$stage.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from the constraints less set_driving_cell
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
set source [open $::env(FUNC_SDC)]
set view_sdc $views/abstract_$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "place"} {
  read_sdc $view_sdc
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  # each corner's parasitics, capacitance scaled as sign-off scales it
  read_spef $::env(BUILD_DIR)/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
}

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
# the mean clock arrival at the registers, which the top's tree balances against
if {$stage ne "place"} {
  set latency [open $views/clock_latency_$corner.txt w]
  puts $latency [mean_clock_arrival clk_core]
  close $latency
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
