set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
read_db $::env(BUILD_DIR)/place.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from the constraints less set_driving_cell
set source [open $::env(FUNC_SDC)]
set view_sdc $::env(BUILD_DIR)/abstract_$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(BUILD_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$name.lef
}
