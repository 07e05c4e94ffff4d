read_db $stage_input
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# a constraint that names nothing stops the flow
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
if {[regexp {not found|no valid objects} [utl::teeStringEnd]]} {
  error "$::env(FUNC_SDC) names objects that the netlist does not have"
}

# The flow leaves scan_en free, which the sign-off modes hold by case analysis, so that repair
# buffers its net and sees the shift paths. It is timed from the start of a clk_core cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk_core [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
