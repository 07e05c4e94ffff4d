set stage_input $::env(BUILD_DIR)/global_place.odb
source flow/scripts/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# port buffers, slew, capacitance and fanout
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/report_place.tcl

write_db $::env(BUILD_DIR)/place.odb
