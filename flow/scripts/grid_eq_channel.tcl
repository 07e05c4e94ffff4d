read_db $::env(BUILD_DIR)/floorplan.odb

# supply nets, the SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells are fed from TopMetal1, which carries the supply pins that the top reaches from
# TopMetal2. Metal5 is left to signals outside the SRAMs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The SRAM supply pins run upright on Metal4, and the stock grid never reaches them, so Metal5
# straps cross every macro and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo 2
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/grid.odb
