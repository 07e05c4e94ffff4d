read_db $stage_input
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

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
read_constraints
