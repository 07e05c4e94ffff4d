set stage_input $::env(BUILD_DIR)/grid.odb
source flow/scripts/load.tcl
set_dont_use $::env(DONT_USE_CELLS)

# cells, then scan chains by location
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -pad_left 1 -pad_right 1
source flow/scripts/scan_stitch.tcl

source flow/scripts/check_supplies.tcl

# every endpoint constrained once the chains are stitched
if {![check_setup -unconstrained_endpoints]} {
  check_setup -unconstrained_endpoints -verbose
  error "the constraints leave endpoints unconstrained"
}

write_db $::env(BUILD_DIR)/global_place.odb
