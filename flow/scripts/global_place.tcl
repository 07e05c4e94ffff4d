set stage_input $::env(BUILD_DIR)/grid.odb
source flow/scripts/load.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Timing-driven placement stays off, because the scan inputs are not stitched yet and would
# mislead it.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1
source flow/scripts/scan_stitch.tcl

# tie cells beside their loads, eight loads at most
repair_tie_fanout -max_fanout 8 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout 8 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

write_db $::env(BUILD_DIR)/global_place.odb
