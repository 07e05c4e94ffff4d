read_db $::env(BUILD_DIR)/floorplan.odb

# supply nets, the SRAM and partition pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 carries power only and holds the supply pins, and TopMetal1 feeds the standard cells
define_pdn_grid -name core_grid -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps cross the upright Metal4 supply pins of the user-state SRAMs
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 2
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# the partitions bring their supply pins up to TopMetal1, which the TopMetal2 straps join
define_pdn_grid -macro -name partition_grid -cells eq_channel -halo 2
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/grid.odb
