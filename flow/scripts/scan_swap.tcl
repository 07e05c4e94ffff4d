# swap every flop for its scan twin; scan_replace crashes on IHP once the power grid is built
scan_replace

set plain_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain_flops [get_full_name $cell]
  }
}
if {[llength $plain_flops]} {
  error "[llength $plain_flops] flops kept no scan twin, for example [lrange $plain_flops 0 4]"
}
