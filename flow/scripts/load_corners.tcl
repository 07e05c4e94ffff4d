read_db $stage_input
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off extracts with the kit's via resistances and scales the extracted capacitance by 1.12 at
# the slow corner and by 0.88 at the fast one, where the platform's estimates take vias at a tenth
# of that resistance and one capacitance for both. The estimates here take the same values, so that
# repair sees the wires as sign-off will.
source flow/scripts/corner_rc.tcl
corner_rc

# the constraints as built; after the tree the port budgets count from the propagated arrivals
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  if {[regexp {not found|no valid objects} [utl::teeStringEnd]]} {
    error "$::env(FUNC_SDC) names objects that the netlist does not have"
  }

  # scan_en stays free in the flow, so that the shift paths are repaired for hold as well
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk_core [get_ports scan_en]
}
# a session of another mode reads its own constraints
if {![info exists ::other_mode]} {
  read_constraints
}
