# openroad -exit flow/scripts/layout_boxes.tcl, with DB and BOXES in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set box [$inst getBBox]
  if {[$master isBlock] && [string match RM_* [$master getName]]} {
    set kind macro
  } elseif {[$master isBlock]} {
    set kind partition
  } else {
    set kind cell
  }
  set group other
  regexp {^(u_[^/.]+)} [$inst getName] -> group
  puts $out "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
