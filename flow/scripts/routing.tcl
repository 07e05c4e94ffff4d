# Routing settings and detailed routing with antenna rounds, shared by the routing stage and the
# ECO stage after it.

# Metal2 and Metal3 are held back so that detailed routing finds room for pin access. A level may
# keep its clock nets on the upper layers (CLOCK_ROUTING_LAYERS), whose resistance per micron is a
# quarter to a half of Metal2's and Metal3's.
proc routing_layers {} {
  if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}

# Detailed routing, then antenna diodes and another pass while violations remain. On the top, one
# such round mended 18 nets and its rerouting broke 4 others, so up to three rounds are run.
proc detail_route {report} {
  detailed_route -output_drc $::env(BUILD_DIR)/${report}_drc.rpt -output_maze $::env(BUILD_DIR)/${report}_maze.log \
    -or_seed 42 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "antenna round $round"
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(BUILD_DIR)/${report}_drc.rpt -output_maze $::env(BUILD_DIR)/${report}_maze.log \
      -or_seed 42 -verbose 1
  }
  check_antennas -report_file $::env(BUILD_DIR)/${report}_antennas.rpt
}
