# Global routing probe of run T3 on S22's tree database (build/brx/cts.odb), run from the project's
# root with the route stage's environment (make -f flow/level.mk LEVEL=brx) and OpenROAD on 4 threads:
#   BUILD_DIR=build/brx STOPS=0|1 NDR=keep|none|allnone|tm1min ITER=N OUT=PREFIX CLOCK_ROUTING_LAYERS=... \
#   openroad -no_init -threads 4 -exit runs/excerpts/t3_global_route_probe.tcl
# It is a probe, not a stage of the flow: it does what flow/scripts/route.tcl does up to global routing,
# and with STOPS=1 disables timing through the tap, root and gate cells below the trunk and through the
# clk_chn and clk_cfg muxes, so that the global router counts only the trunk's nets as clock nets.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
source flow/scripts/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/routing.tcl
routing_layers
source flow/scripts/route_brx.tcl
if {$::env(STOPS)} {
  set stops [get_cells {clk_core_tap_ungated clk_core_partition_0 clk_core_partition_1 clk_core_partition_2 clk_core_partition_3 u_clock_reset.u_gate_dispatch.u_cell}]
  foreach port {clk_chn clk_cfg} {
    foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
      lappend stops [get_cells -of_objects $pin]
    }
  }
  set_disable_timing $stops
}
set tech [ord::get_db_tech]
set trunk_ndr [$block findNonDefaultRule clock_trunk]
if {$::env(NDR) eq "none"} {
  foreach net [$block getNets] { if {[$net getNonDefaultRule] eq $trunk_ndr} { $net setNonDefaultRule NULL; puts "no ndr [$net getName]" } }
} elseif {$::env(NDR) eq "allnone"} {
  set n 0
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr n } }
  puts "no ndr on $n nets"
} elseif {$::env(NDR) eq "tm1min"} {
  set rule [$trunk_ndr getLayerRule [$tech findLayer TopMetal1]]
  $rule setWidth [[$tech findLayer TopMetal1] getWidth]
  $rule setSpacing [[$tech findLayer TopMetal1] getSpacing]
  puts "TopMetal1 rule [$rule getWidth] [$rule getSpacing]"
}
global_route -congestion_report_file $::env(OUT)_congestion.rpt -allow_congestion -verbose -congestion_iterations $::env(ITER)
foreach net [$block getNets] {
  if {![regexp {^clk_core} [$net getName]]} continue
  set layers {}
  foreach guide [$net getGuides] { dict incr layers [[$guide getLayer] getName] }
  puts "TRUNK [$net getName] $layers"
}
if {$::env(STOPS)} { unset_disable_timing $stops }
estimate_parasitics -global_routing
foreach pin {u_clock_reset.u_mux_core.u_cell/X u_clock_reset.u_gate_channel0.u_cell/CLK u_clock_reset.u_gate_channel1.u_cell/CLK u_clock_reset.u_gate_channel2.u_cell/CLK u_clock_reset.u_gate_channel3.u_cell/CLK u_clock_reset.u_gate_dispatch.u_cell/CLK clk_core_tap_ungated/A u_channel0/clk_core u_channel1/clk_core u_channel2/clk_core u_channel3/clk_core} {
  set p [get_pins $pin]
  puts [format "ARRIVAL %-45s late %.3f early %.3f" $pin [get_property $p arrival_max_rise] [get_property $p arrival_min_rise]]
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUT).odb
