read_db $stage_input
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
