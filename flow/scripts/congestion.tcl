set stage_input $::env(BUILD_DIR)/place.odb
source flow/scripts/load.tcl

# Metal2 and Metal3 are held back so that detailed routing finds room for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -allow_congestion -congestion_report_file $::env(BUILD_DIR)/congestion.rpt -verbose
