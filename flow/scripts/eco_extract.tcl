# The routed database's parasitics for the ECO, in a session of their own: extraction changes the
# router's patches in the database that it reads, and detailed routing in the same session then
# stops on non-orthogonal wires (DRT-1010).
set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/scripts/load_corners.tcl
source flow/scripts/extract.tcl
extract_corner_spefs $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)
